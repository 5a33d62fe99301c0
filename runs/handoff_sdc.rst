Hand-off constraints in plain SDC
=================================

Both levels' constraint sets (``constraints/dsmac_group_func.sdc``,
``dsmac_group_shift.sdc``, ``dsmac_func.sdc`` and ``dsmac_shift.sdc``)
source sign-off's SDC procedures and give every clocked port budget through
``at_mean_arrival``. That call measures the clock tree of the layout as the
SDC is read and returns ``-clock CLOCK -reference_pin PIN``, where PIN is the
clock pin of the register nearest the clock's mean arrival. A timer outside
our build has neither the procedures nor, when it sees the partition as a
Liberty view, the register pins, so the copies that ``make handoff`` put
into the hand-off folder could not be read there.

The hand-off now holds one resolved file per level, mode and corner,
written by ``make handoff-sdc`` and checked by ``make check-handoff-sdc``,
both part of ``make handoff``. These runs read the release build
(``/var/cache/balabac/release_build``, release 1.0, both levels signed off)
from checkout ``fe4ab1c`` with the new scripts uncommitted, and wrote into a
scratch folder.

Resolution
----------

``scripts/handoff_sdc.tcl`` loads one level for one mode and corner in
OpenSTA as sign-off's timing loads it: the hand-off netlist (written from
``final.odb`` with every cell), sign-off's extraction of the corner, the
top with each partition through ``build/dsmac_group/views/dsmac_group_CORNER.lib``
in both modes. It reads the source set as sign-off does, so that
``at_mean_arrival`` picks its register, and then runs the set again in a Tcl
interpreter of its own in which every SDC command is written out as
evaluated, with object queries kept as written. Branches for the flow alone
(``SCAN_ENABLE_FREE``) come out as sign-off reads them, and the ``source``
line and the procedures disappear.

With a reference pin the timer counts a ``-max`` budget from that pin's late
clock arrival and a ``-min`` budget from its early one, for inputs and
outputs alike (seen in ``report_checks -format full_clock_expanded`` on
``cfg_valid`` and ``cfg_ready``). A plain delay counts from the clock's edge
at its source. So the resolved input delay is the budget plus the register's
arrival on its side, and the output delay the budget minus it. For example
the partition's core inputs at slow, where the register arrives at 1.8660
ns early and 2.0625 ns late:

.. code-block:: text

   set_input_delay -clock core -max 7.3955 [get_ports {frm_ready cfg_valid cfg_write cfg_address* cfg_write_data*}]
   set_input_delay -clock core -min 1.8660 [get_ports {frm_ready cfg_valid cfg_write cfg_address* cfg_write_data*}]
   set_output_delay -clock core -max 3.9375 [get_ports {frm_valid frm_data* ... cfg_read_data*}]
   set_output_delay -clock core -min -2.1660 [get_ports {frm_valid frm_data* ... cfg_read_data*}]

Each file's header names the source file, the commit, the database, netlist,
parasitics and view it was measured on, and a table of each clock's register
with its early, late and mean arrival. The registers are the ones sign-off
named: all 18 (level, mode, corner, clock) cases match the ``nearest`` lines
of sign-off's ``timing/MODE/CORNER/sta.tsv``, and the middle of each early
and late pair matches its ``reference`` figure within 0.05 ps.

The arrivals differ by corner (the partition's core register 0.8351 to
0.9230 ns at fast, 1.8660 to 2.0625 ns at slow), so every mode of both
levels gets one file per corner, twelve in all: ``dsmac_group_func_slow.sdc``
and so on. The single-file case does not arise on this layout and is not
written. The sources are no longer copied into the hand-off, since they
cannot be read there and the resolved files name them; ``handoff-files``
removes a copy left by an earlier hand-off.

First check, and what it found
------------------------------

``scripts/handoff_sdc.py check`` times each level's netlist and sign-off's
extraction twice per mode and corner, once under the source set read as
sign-off reads it and once under the resolved file read as a plain SDC
without the procedures, both with on-chip variation and recovery, removal
and clock-gating checks as sign-off sets them. It compares the worst setup
and hold slack and the setup and hold slack of every endpoint and port, and
fails on a difference over 1 ps, on a name timed under one set only, on any
session that fails or times out, on an unreadable slack file, and on a
resolved line that still names a procedure, ``/opt`` or the build folder.
The first full run failed in 9 of 12 sets:

Generated clock
   Every AXI4-Lite port on ``ctl`` moved, by the same amount at each corner
   (setup +1.8155 and hold -1.6360 ns on outputs at slow, +0.732 and -0.660
   ns at fast, inputs the other way round), and the top's worst hold went
   from +0.2992 to -0.2658 ns at slow. ``ctl`` is generated at
   ``u_ctl_root/u_cell/X``, and a plain delay on a propagated generated clock
   counts from its arrival there, which the timer adds itself. The generator
   now takes that arrival (1.6359 and 1.8155 ns at slow) off the register's
   before adding it, and the header lists both.

Hidden clock pins
   Sign-off picks its register among the standard cells, since the SRAMs and
   the partitions are macros to it. Our sessions held the macro clock pins at
   0 while the SDC was read, as ``scripts/flat_load.tcl`` does, and released
   them afterwards. OpenSTA kept endpoints of that constant: in shift mode 3
   clock buffers of the partition were endpoints under the source set only
   and 32 SRAM outputs under the resolved one, and the top's ``scan_clk``
   port read -10.593 ns of setup against +19.723 ns. The macro pins are now
   left out of the register list that ``at_mean_arrival`` reads instead, and
   the session stops if the procedures stop reading that list.

After both fixes every set passes. The table gives sign-off's own worst
figures beside ours, from each level's sign-off run in the release build.

Results
-------

Command, on the release build (24 sessions, one thread each, two at a
time)::

   python3 scripts/handoff_sdc.py check --build /var/cache/balabac/release_build \
     --handoff HANDOFF --work WORK --jobs 2 --report HANDOFF/checks/handoff_sdc.rpt

.. list-table:: Worst slack (ns), source set against hand-off set
   :header-rows: 1

   * - Level, mode, corner
     - Setup, sign-off
     - Setup, source
     - Setup, hand-off
     - Hold, sign-off
     - Hold, source
     - Hold, hand-off
     - Largest difference (ps)
   * - dsmac_group func slow
     - 0.0462
     - 0.0462
     - 0.0462
     - 0.2944
     - 0.2944
     - 0.2944
     - +0.05
   * - dsmac_group func typ
     - 0.9279
     - 0.9279
     - 0.9279
     - 0.1742
     - 0.1742
     - 0.1742
     - +0.05
   * - dsmac_group func fast
     - 1.3183
     - 1.3183
     - 1.3183
     - 0.0300
     - 0.0300
     - 0.0300
     - -0.03
   * - dsmac_group shift slow
     - 16.7679
     - 16.7679
     - 16.7679
     - 0.1412
     - 0.1412
     - 0.1412
     - +0.03
   * - dsmac_group shift typ
     - 17.8491
     - 17.8491
     - 17.8491
     - 0.1039
     - 0.1039
     - 0.1039
     - +0.05
   * - dsmac_group shift fast
     - 18.4356
     - 18.4356
     - 18.4356
     - 0.0207
     - 0.0207
     - 0.0207
     - -0.02
   * - dsmac func slow
     - 0.0531
     - 0.0531
     - 0.0531
     - 0.2992
     - 0.2992
     - 0.2992
     - +0.04
   * - dsmac func typ
     - 1.6416
     - 1.6416
     - 1.6415
     - 0.1507
     - 0.1507
     - 0.1507
     - -0.04
   * - dsmac func fast
     - 2.4198
     - 2.4198
     - 2.4198
     - 0.0612
     - 0.0612
     - 0.0612
     - +0.05
   * - dsmac shift slow
     - 18.5306
     - 18.5306
     - 18.5307
     - 0.2993
     - 0.2993
     - 0.2993
     - -0.04
   * - dsmac shift typ
     - 20.4830
     - 20.4830
     - 20.4830
     - 0.1507
     - 0.1507
     - 0.1507
     - +0.05
   * - dsmac shift fast
     - 21.5582
     - 21.5582
     - 21.5581
     - 0.0612
     - 0.0612
     - 0.0612
     - -0.04

The last column is the largest difference over every compared slack, 46,538
of them in the partition's functional sets down to 25,466 in the top's shift
sets, 408,156 in all. The hand-off figures that differ in the fourth place
differ by 0.05 ps at most, from writing each resolved number to 0.1 ps. The
report ends:

.. code-block:: text

   handoff sdc check: 12 sets, 408156 slacks compared, 0 faults, 24 sessions in 355 s on 2 threads  PASS

Writing the twelve files took 3 min 57 s (12 sessions of 26 to 51 s, two at
a time) and the check 5 min 56 s.

Failing cases
-------------

In a copy of ``dsmac_group_func_slow.sdc`` the first core input delay was
raised by 10 ps:

.. code-block:: text

   < set_input_delay -clock core -max 7.3955 [get_ports {frm_ready cfg_valid cfg_write cfg_address* cfg_write_data*}]
   > set_input_delay -clock core -max 7.4055 [get_ports {frm_ready cfg_valid cfg_write cfg_address* cfg_write_data*}]

The check on that copy (``--levels dsmac_group --modes func --corners
slow``) failed with exit status 1. The setup slack of 419 endpoints and 45
ports (``cfg_valid``, ``frm_ready``, ``cfg_address[*]`` and the rest of the
group) dropped by 10.0 ps, while the worst setup and hold of the level did
not move, which is why every endpoint is compared:

.. code-block:: text

   dsmac_group func slow            0.0462    0.0462    +0.00       0.2944    0.2944    +0.00    46538   -10.05  FAIL

     dsmac_group func slow: endpoint u_frame_output/frm_valid$_DFFE_PN0P_/D setup: source 0.628606, hand-off 0.618557
   handoff sdc check: 1 sets, 46538 slacks compared, 464 faults, 2 sessions in 86 s on 1 threads  FAIL

With the file left out of a copy of the folder, the set for the top's shift
mode at fast failed the same way (exit status 1), with ``dsmac_shift_fast.sdc
is missing`` and the hand-off session's own error.

Not run
-------

``make handoff`` did not run as a whole, since its earlier targets would
rebuild the top's views in a build folder of our own. The scripts ran by
hand with the paths of the release build, and ``make -n handoff
BUILD_DIR=...`` (a folder linking the release build's results) shows the new
targets in order, the source copies gone, and 41 files listed in the
manifest, the twelve resolved sets and ``checks/handoff_sdc.rpt`` among them.
The manifest step itself did not run. The check compares against the source
set in OpenSTA, as sign-off's timing reads it; it does not run sign-off.
The resolved numbers were also written once on the flow's SPEF
(``final_slow.spef``, the one the hand-off carries) for the functional mode
at slow: both levels gave the same numbers to 0.1 ps. The other modes and
corners were not compared on that SPEF.
