Second pass: ECO in two rounds, root padding, rows clear of the macros
=======================================================================

The first full sign-off (record ``signoff_first_full``) left misses that the
routed databases could mend without a new placement. This pass reran the
partition's ECO from its routed base with the changes below, wrote its views
again, ran the top's ECO on its routed base for the first time, and ran the
sign-off command in full on both levels.

Causes found
------------

Shift-mode hold in the partition (-0.678 ns at slow)
   The ingest pin flops take ``demod_data`` on their data pins. The shift
   constraints give those inputs a minimum delay of 0 ns against the scan
   clock's mean arrival, and the kit's scan flop (``sg13g2_sdfrbpq_1``) has no
   ``when`` condition on its data pin's hold check, so holding ``scan_en`` at 1
   does not take the check away. The flow repaired hold on the functional
   constraints only.

Gray bus spread (1.48 to 1.82 ns, bit 6 of write pointer 0)
   ``u_buffer_writer/write_gray[6]`` is the last flop of a partition chain, and
   stitching joins a chain's end to its ``scan_out`` pin with no buffer. Its Q
   therefore carried the top's wire behind the pin: 0.457 pF and a 2.886 ns
   slew in ``u_group3`` (flat timing, slow corner), 2.064 ns from clock to Q,
   against 0.845 ns in ``u_group1`` whose wire is shorter. The other bits have
   no such load. The same ten unbuffered chain ends failed the partition's
   ``electrical:port_buffers``.

Top LVS at the SRAM row (13,344 and 928 faults)
   ``cut_rows`` left the top's rows ``ROW_35`` and ``ROW_36`` (y = 136.08 to
   143.64 um) whole, from x = 4.8 to 6,220.8 um, across the five SRAMs of the
   south row; the database after the tapcell stage already has them so. Their
   three Metal1 rails crossed the macros and touched the macros' own Metal1,
   and 94 cells (hold buffers, antenna diodes, fill) stood on them inside the
   keep-outs.

Partition sinks under the 4.3 ns floor at the top
   The tree stage pads the partition's root against placement estimates,
   which read slower than the routed tree. Behind the top's trunk the
   partition's tree measured 1.32 to 1.65 ns from its pin (flat timing with
   sign-off parasitics), under its 1.7 to 2.2 ns target, while the trunk
   delivered the pins at 2.65 to 2.71 ns.

Setup at sign-off (-0.230 ns) and the SRAM address slew (0.629 ns)
   The ECO repaired with a 0.05 ns setup margin and no slew margin against the
   flow's nominal extraction; sign-off extracts maximum RC at the slow corner.

Changes
-------

* ``flow/scripts/eco.tcl`` runs in two rounds, each in a session of its own:
  first the shift constraints with hold repair only, then the functional
  constraints with the whole repair. It buffers every switching port whose
  only load or driver is no buffer, repairs slew with a 15% margin and setup
  with 0.3 ns at the partition (0.1 ns at the top), cuts rows left across a
  macro and trims their Metal1 rails, and renames nets that share a cell's
  name.
* ``flow/scripts/eco_clock_pad.tcl`` pads the partition's core root with the
  tree's own buffer, one at a time on the routed parasitics, until the
  earliest core sink is 1.74 ns behind the pin.
* ``flow/scripts/macro_rows.tcl`` also runs after ``cut_rows`` at the
  floorplan, so a new top floorplan has no row across a macro.
* ``signoff/dsmac.toml``: ``[[crossing]]`` entries for the grp resets
  (``reset``, func) and for the partitions' tied read-data bits (``static``);
  the extra DRC rules are left out at the top, as a release leaves them out
  above 10,000 cells (each partition runs them).

Attempts that failed
--------------------

* One session for both modes. Switching from the functional to the shift
  constraints in one session needs the port delays taken off first.
  Deleting the clocks under them crashed the timer (signal 11 in
  ``ArrivalVisitor::enqueueRefPinInputDelays``), and the sign-off command's
  SDC helpers refuse to unset them::

     Error: shift.tcl, 12 cfg_address[0] already has an input delay with a reference pin,
     which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

  Each mode now has a session of its own.
* A script edited while its session ran. OpenROAD read ``eco.tcl`` as it went,
  so two rounds stopped on lines that had moved under them (``extra
  characters after close-brace`` at line 123; ``invalid command name "ce"``
  at line 219, after the shift round's routing and antenna repair, before it
  wrote its database). The round ran again from the start; the scripts are now
  left alone while a round runs.
* Root padding with delay cells. The first padding inserted
  ``sg13g2_dlygate4sd2_1`` cells at the pin and stopped when the earliest
  sink reached the floor. The earliest sink never moved, eight cells went in,
  and the latest sink went from 1.797 to 3.920 ns. Probes on the shift
  round's database showed why: the earliest "core" sink was the write clock
  of the two-port SRAM, which is on grp and lists core too through the test
  clock mux, so no pad on core could move it; and the constraints' driving
  cell on ``core_clk`` fell from 0.16 to 0.03 ns once a single cell loaded
  the pin, which hides part of each pad. A delay cell also took 0.74 ns to
  drive the two root buffers. The round was stopped before routing. The
  padding now counts only pins whose sole clock is core, measures the tree
  from the pin's loads, pads with ``sg13g2_buf_16``, and checks that the pin
  keeps one load and that each pad moves the earliest sink.

* A name shared with the hook. The padding script, sourced by the ECO at the
  top level, set a variable ``before`` of its own and so replaced the ECO's
  record of every net's pins: the round counted all 45,052 nets as touched
  and began to route the whole partition again. It was stopped in the
  router's first pass; the hook's variable is renamed.

Partition ECO
-------------

Shift round (hold only, both corners): 327 endpoints under the 0.1 ns margin
at the start (worst -0.763 ns, ``g_ingest[2].u_ingest/pin_data[0]/D``), 317
cells added, worst hold +0.021 ns at the end (RSZ-0064: not every endpoint
reached the margin); 1,662 nets routed again to 0 violations, antenna repair
in two rounds to 0 nets.

Functional round: the root took four ``sg13g2_buf_16`` pads, the core sinks
going from 1.360 to 1.666 ns behind the pin to 1.724 to 1.995 ns (slow,
flow extraction); 4 ports buffered (the other chain ends had a hold buffer
of the shift round next to the pin by then); 12 clock roots of gated trees
split over fanout 8; repair_design inserted 10 buffers; setup repair resized
91 cells and reached +0.291 ns (slow, nominal extraction); hold repair added
98 buffers to +0.100 ns; 1,221 nets routed again to 0 violations; antenna
repair in three rounds (18, 1, 0 nets). The partition then has 45,338 placed
cells (44,669 in the first pass).

Views: the three corners written again, one session each, from the new
database.

Top ECO
-------

Shift round (hold only): the row cut took the two rows across the SRAM row
apart (``macro rows: 3 Metal1 rails trimmed clear of the macros, 5 pieces
with no via left out``, ``2 rows cut``) and the cells on them moved to legal
rows; hold went from -0.313 ns (``u_bank2`` ``A_DIN[63]``) over 324
endpoints to +0.100 ns with 138 buffers; 1,456 nets routed again to 0
violations.

Functional round, first try: 9 ports buffered (the top's own chain ends at
``scan_out[49]`` to ``scan_out[59]``), 11 clock roots split, repair_design
inserted 30 buffers in 28 nets and resized 7 cells, setup went from -2.37 ns
to -0.627 ns (``u_group0/scan_in[0]``, 35 endpoints left, 113 cells resized),
hold from -0.10 ns to +0.101 ns with 194 buffers; 1,930 nets routed again to
0 violations in 13 minutes. The antenna check then found 53 nets, and the
router's pass after their diodes stayed on one tile, on one thread, for over
20 minutes (``Start 3rd guides tiles iteration``, 86 violations, at 40%). The
round was stopped, and the top's ECO now takes no antenna round
(``TOP_ECO_ANTENNA_ROUNDS = 0``): sign-off's antenna check judges what is
left.

Functional round, second try (no antenna round): the same repairs, 1,930
nets routed again to 0 violations. The flow's final report then read setup
-1.940 ns and hold +0.076 ns (nominal extraction); 26,601 cells with 817
antenna diodes.

The first sign-off start on this database stopped on ``there is no file
build/dsmac/final.gds``: making the routed picture had removed the stream
as an intermediate file of its pattern rule. The stream was copied again
from the flow's result (the same bytes) and sign-off started over; the
Makefile now keeps it (``.PRECIOUS``).

Sign-off
--------

Both runs: ``signoff run NAME.toml --record`` with every check, modes func
and shift, slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - partition, func
     - -0.155 / +1.013 / +1.404
     - +0.305 / +0.178 / +0.088
   * - partition, shift
     - +16.789 / +17.864 / +18.459
     - +0.305 / +0.178 / +0.088
   * - top, func
     - -2.325 / +0.052 / +1.369
     - +0.250 / +0.123 / +0.034
   * - top, shift
     - +17.281 / +19.651 / +20.964
     - +0.205 / +0.070 / +0.012

(Setup here is the worst of register and output setup, hold the worst of
register and output hold, as ``runs/signoff.csv`` records them.)

Partition: verdict FAIL, 26 checks pass (DRC with the extra rules in 3,772 s,
LVS, routing, crossings, equivalence, RTL match, gate simulation, power, IR
0.072%, coverage 99.19% / 98.50%, mutants 86.7% / 75.0%, clocks, sdc,
constrained, exceptions among them). It fails on:

.. code-block:: text

   FAIL  antenna      fail pending/nets: nothing fails under the pending row dsmac_group:antenna:nets: remove the row
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row ...: remove the row
                      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bpi_decrypt/u_key_store/u_macro/A_ADDR[0]
                      0.6319 ns (at most 0.5952)
   FAIL  slack        fail pending/hold/shift/*, pending/output_hold/shift/*: nothing fails ...: remove the row
                      fail setup/func/slow_1p08V_125C: -0.15473 ns, u_bpi_decrypt/u_aes/state[107] to
                      result_data[108]; 8 of 16019 endpoints miss

So antenna, port buffers, shift hold and shift output hold now pass, and the
rows that listed them were removed after the run; the run was not repeated.
Left: setup -0.155 ns (was -0.230 ns) and the key store's address slew
0.632 ns (was 0.629 ns).

Top: verdict FAIL, 22 checks pass, among them DRC (main rules, 1,879 s, the
extra rules left out as configured), LVS (clean: the rows across the SRAM row
were the cause), structure, equivalence, RTL match, gate simulation, power
(118.4 mW), macros, routing, coverage, mutants, clocks, sdc. Misses:

.. code-block:: text

   FAIL  crossings    reset/grp*_rst_n, reset/core_rst_n: the reset reaches u_groupN.grp_rst_n (core_rst_n),
                      which is no flip-flop; pending/unlisted/func: nothing fails under the row
   FAIL  antenna      53 nets break an antenna rule: ... cfg_read_data[34] on Metal3 at u_config_bridge/hold16625/A
                      (ratio 566.29, at most 200.00) ...
   OPEN  grid         320 supply pins are on no net of their kind: trunk_leaf_0/VDD, ...
   OPEN  ir           the current of trunk_leaf_0, ... cannot be counted
   OPEN  electrical   slew: ANTENNA_34/A 9.209 ns (at most 2.507) (scan_mode); capacitance: wire16931/X 448.8 fF
   FAIL  slack        setup/func/slow: -2.3247 ns, scan_in[38] to u_group3/scan_in[2], 49 endpoints;
                      output_setup/func/slow: -0.066491 ns, shown_valid to m_axis_tlast
   FAIL  levels       build/signoff/dsmac_group/report.json says FAIL

Hold at the top now passes at every corner in both modes (was -0.249 ns and
output hold -0.822 ns). The grp resets' ``reset`` entry meets the same limit
of the check as ``core_rst_n`` (a ``tool:`` row each). The trunk cells stay
off the grid because ``global_connect`` leaves dont_touch cells alone (on the
final database, releasing ``trunk_leaf_0`` ties it): the ECO and the trunk
stage now release them for the connection, committed after these runs and not
yet run.

Project reports
---------------

On the databases above with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - clock report, slow
     - core and ctl sinks 4.308 to 4.755 ns, skew 0.446 ns: met (first pass 3.969 to 4.752 ns, floor missed);
       partitions' core sinks 4.308 to 4.704 ns, the top's 4.391 to 4.755 ns; port registers at most 0.185 ns
       from their clock's mean (first pass 0.432 ns); grp 1.434 to 1.600 ns, skew 0.145 ns
   * - flat timing, func
     - slow: setup -2.018 ns over 24 endpoints, hold +0.125 ns; fast: setup +1.785 ns, hold +0.010 ns; the
       completeness check fails (no setup endpoint of core)
   * - flat timing, shift
     - hold -1.374 ns (slow, 157 endpoints) and -0.807 ns (fast); the worst is write_gray[24] to its first
       synchronizer stage inside partition 0, a hold check that the partition's shift constraints leave out
       and that the flat run, reading only the top's shift constraints, keeps
   * - Gray buses, slow
     - 32 buses, every bit at most 2.343 ns, first stages met; write pointer 0 spreads 1.462 to 2.008 ns in all
       four partitions (bit 6): MISS. Its port kept the shift round's hold buffer, and the ECO added no port buffer
       there
   * - scan shift
     - pass: partition 12 chains (7,787 flops); top 60 chains through the four partitions (35,738 flops)
   * - floorplan check
     - one top flop inside an SRAM keep-out, as in the first pass (placed database)
   * - IR split
     - not run again in this pass
