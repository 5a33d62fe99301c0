Scan inputs in functional mode, constant-propagation proof
==========================================================

The top's functional constraints take setup off the paths from ``scan_in[0]``
to ``scan_in[47]`` (section "Scan inputs of the partitions in this mode"),
because the partitions' timing views carry their scan-input arcs without the
scan enable's condition. The written reason is that ``scan_en`` and
``scan_mode`` are held at 0 in this mode, so no scan flop selects its scan
input. ``make scan-func-proof`` checks that claim on the final gate netlists
of both levels, the top flat with the partition's netlist under ``u_group0``
to ``u_group3``.

With ``scan_en`` and ``scan_mode`` tied low at the level's ports and every
other input free, the proof passes when every scan flop's ``SCE`` is the
constant 0 and no ``scan_in`` bit reaches any input of a flop, latch or clock
gate (data, clock, reset or enable), any SRAM pin, or an output port. We count
an output as a failure as well, because ``scan_out`` carries output delays in
this mode, and a combinational path from ``scan_in`` to it would be an
input-to-output path that the false path hides.

How it works
------------

Yosys reads the cell functions from the kit's typical Liberty file without
``-lib``, so every cell becomes a module of gates, flops and latches. The
functions are the same in the slow and fast files. The SRAMs are read from
their Liberty files as black boxes, and the netlists with ``-noautowire`` and
``hierarchy -check``, so that a misspelled net or an unknown cell stops the
run. Yosys leaves out the two clock gate cells, whose latch is given as a state
table. The script models ``sg13g2_slgcp_1`` from that table (a latch open while
``CLK`` is low that takes ``GATE`` or ``SCE``, and ``GCLK`` as ``CLK`` and the
latch) and fails if the library's table differs from it.
``sg13g2_lgcp_1`` has no model, and a netlist that uses it fails.

``scripts/scan_func_proof.py`` then flattens the design, propagates the
constants through the gates (flop, latch and SRAM outputs stay free), and walks
forward from each ``scan_in`` bit through every gate whose output is not
constant. A missing file, a Yosys error, a cell type without a rule and a net
with two drivers all fail the run.

Results
-------

The passing run used the netlists written with every cell from the second
pass's final databases, passed in through the make variables that
``flow/reports.mk`` defines::

   make -f Makefile -f flow/proofs.mk scan-func-proof \
     FLAT_GROUP_NETLIST=<second pass>/dsmac_group_final.v FLAT_TOP_NETLIST=<second pass>/dsmac_final.v

.. code-block:: text

   scan func proof: 613,601 cells and macros, 557,051 gates, 73,266 state primitives, read in 26 s
   scan func proof: tied low scan_en and scan_mode, free every other input, 79,753 gate outputs constant
   scan func proof: SCE low on 35,738 of 35,738 sg13g2_sdfrbpq_1, 1,192 of 1,192 sg13g2_slgcp_1
   scan func proof: PASS  dsmac: every scan flop has SCE low, and none of 60 scan_in bits reaches an input of 37,236 state elements (14 SRAMs) or an output, 42 s

The check was seen to fail twice. First it ran with ``scan_en`` left free
(``--free scan_en``, used only for this test), directly on each netlist. Then
a copy of the partition's netlist had the ``SCE`` pin of
``u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_`` tied to ``1'b1`` (the first
flop of chain 0, whose ``SCD`` comes from ``scan_in[0]``). That copy was run
through the make target as ``FLAT_GROUP_NETLIST``, so the top carried it in
all four partitions:

.. code-block:: text

   scan_in[0] reaches 1 sg13g2_sdfrbpq_1 data
       u_group0/u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_ (sg13g2_sdfrbpq_1) data
   scan func proof: FAIL  dsmac: SCE not held low on 35,738 of 35,738 scan flops, 60 of 60 scan_in bits reach state elements or outputs (60 sg13g2_sdfrbpq_1 data), 33 s

   scan func proof: SCE low on 7,786 of 7,787 sg13g2_sdfrbpq_1, 265 of 265 sg13g2_slgcp_1
       SCE not low: u_bpi_decrypt/u_key_store/read_data[8]$_DFF_P_ (sg13g2_sdfrbpq_1)
   scan func proof: FAIL  dsmac_group: SCE not held low on 1 of 7,787 scan flops, 1 of 12 scan_in bits reach state elements or outputs (1 sg13g2_sdfrbpq_1 data), 17 s

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - SCE low
     - scan_in bits reaching a sink
     - Result
     - Time
   * - second pass netlists
     - partition
     - 7,787 of 7,787
     - 0 of 12
     - PASS
     - 15 s
   * - second pass netlists
     - top
     - 35,738 of 35,738
     - 0 of 60
     - PASS
     - 42 s
   * - ``--free scan_en``
     - partition
     - 0 of 7,787
     - 12 of 12, each at its chain's first flop
     - FAIL
     - 14 s
   * - ``--free scan_en``
     - top
     - 0 of 35,738
     - 60 of 60
     - FAIL
     - 33 s
   * - ``SCE`` tied high on one flop
     - partition
     - 7,786 of 7,787
     - 1 of 12 (``scan_in[0]``)
     - FAIL
     - 17 s
   * - ``SCE`` tied high on one flop
     - top
     - 35,734 of 35,738
     - 4 of 60 (``scan_in[0]``, ``[12]``, ``[24]``, ``[36]``)
     - FAIL
     - 40 s

Each level runs in one thread. The make target took 58 s for both levels,
with a peak of 1.0 GB at the top. Reading the netlists through Yosys takes 12 s
of the partition's run and 26 s of the top's.
Other copies of the partition's netlist also failed as they should. These
were a mid-chain flop with ``SCE`` tied high (the ``SCE`` count alone), an SRAM
pin (``A_DLY`` of the channel buffer) wired to ``scan_in[0]``, ``scan_out[1]``
wired to ``scan_in[1]``, one clock gate changed to ``sg13g2_lgcp_1``, a
truncated file and a missing one.

Limits
------

The walk is structural once the constants are in, so logic whose dependence
on ``scan_in`` cancels would be reported as a failure, never missed. Flop and
latch outputs are free, and the SRAMs are black boxes whose every pin counts.
The proof reads the netlists only. The partition's timing views still carry
the scan-input setup arcs, and the false path is what keeps them out of the
top's functional timing. Hold from the scan inputs stays checked in this
mode. The runs above read the
second pass's netlists. The target without overrides reads
``build/reports`` and first writes those netlists from the final databases
there.

Synchronizer stages in shift mode
---------------------------------

The partition's shift constraints take hold off the ``D`` pins of every
``*first_stage*`` and ``*second_stage*`` flop (section "Flops outside the
chains"). Those patterns match the 72 flops of the partition that stay out of
the chains: the 64 first stages of the Gray pointer synchronizers, the four
first stages of the reset-pin synchronizers (``u_grp_seen_grp`` and its
siblings) and both stages of the two reset synchronizers. The written reason
is that while the chains shift, their outputs reach only data inputs that the
scan muxes deselect. ``make scan-shift-proof`` checks that claim on the final
netlists of both levels with the same script in ``--mode shift``.

The script ties the inputs that the level's shift constraints hold by case
analysis, reading the ``set_case_analysis`` lines from the file itself. At the
partition that is ``scan_en``, ``scan_mode``, ``core_rst_n`` and
``grp_rst_n`` at 1. At the top it is ``scan_en``, ``scan_mode``,
``core_rst_n`` and ``grp0_rst_n`` to ``grp3_rst_n`` at 1, and ``grp0_clk`` to
``grp3_clk`` at 0. Every other input is free. The stages are the cells whose
names match the patterns of the partition's hold false path and that have the
named pin. A pattern is matched against the cell's name in its module, with
``*`` standing for any characters. On the linked top, OpenSTA's ``get_pins
-hierarchical`` with the same patterns returns 292 pins, 288 in the partitions
and four in the top, which is the script's count. At the top the same patterns
also match the top's own two reset synchronizers, whose hold the top's
constraints still check. They are kept as stages, which only widens the claim.

The proof passes when two things hold:

- every scan flop's ``SCE`` is the constant 1, so that every scan flop
  selects ``SCD`` and shifts
- no stage's output reaches, through gates whose output is not constant, any
  input of another flop, latch, clock gate or SRAM, or an output port

An input of another stage is allowed, because it belongs to that stage's own
next state. Clock and reset pins count like data pins, so a stage that could
clock or reset a scan flop fails the proof. When both hold, a stage that took
a wrong value at its ``D`` in shift changes no scan flop, no SRAM and no
output, so the shift carries on as if the stage had captured correctly.

The constraint lines are read strictly. A ``set_case_analysis`` that is not
``value [get_ports patterns]``, a hold false path that is not ``-to
[get_pins -hierarchical patterns]``, a pattern that matches nothing and a
missing file all fail the run, as do the netlist faults of the func proof
above. A false path with ``-setup`` alone is skipped, because it leaves hold
checked.

Results
~~~~~~~

Below, ``$SNAP`` stands for a copy of the third pass's results and ``$OUT``
for a folder outside the repository. We ran the target on the third pass's
final netlists written with every cell::

   make scan-shift-proof BUILD_DIR=$OUT \
     FLAT_GROUP_NETLIST=$SNAP/reports/dsmac_group_final.v FLAT_TOP_NETLIST=$SNAP/reports/dsmac_final.v

.. code-block:: text

   scan shift proof: case analysis of constraints/dsmac_group_shift.sdc: tied high core_rst_n, grp_rst_n, scan_en, scan_mode, free every other input, 23,708 gate outputs constant
   scan shift proof: SCE high on 7,787 of 7,787 sg13g2_sdfrbpq_1, 265 of 265 sg13g2_slgcp_1
   scan shift proof: hold false path of constraints/dsmac_group_shift.sdc (line 47) to *first_stage*/D and *second_stage*/D: 72 sg13g2_dfrbpq_1
   scan shift proof: forward cones: 72 gate outputs, 70 gates on their edge held constant, 70 stages stop at such a gate and 2 reach another stage
   scan shift proof: PASS  dsmac_group: every scan flop has SCE high, and the Q of none of 72 synchronizer stages reaches an input of 8,054 other state elements (2 SRAMs) or an output, 19 s

   scan shift proof: case analysis of constraints/dsmac_shift.sdc: tied high core_rst_n, grp0_rst_n, grp1_rst_n, grp2_rst_n, grp3_rst_n, scan_en, scan_mode, tied low grp0_clk, grp1_clk, grp2_clk, grp3_clk, free every other input, 109,057 gate outputs constant
   scan shift proof: SCE high on 35,738 of 35,738 sg13g2_sdfrbpq_1, 1,192 of 1,192 sg13g2_slgcp_1
   scan shift proof: hold false path of constraints/dsmac_group_shift.sdc (line 47) to *first_stage*/D and *second_stage*/D: 292 sg13g2_dfrbpq_1
   scan shift proof: forward cones: 292 gate outputs, 282 gates on their edge held constant, 282 stages stop at such a gate and 10 reach another stage
   scan shift proof: PASS  dsmac: every scan flop has SCE high, and the Q of none of 292 synchronizer stages reaches an input of 36,944 other state elements (14 SRAMs) or an output, 42 s

The cones are short. Each Gray first stage and each ``seen`` first stage
drives the ``D`` pin of its second stage (``data_out``, a scan flop), where
the first gate of the flop's scan mux is held at 0 by ``SCE``. The second
stage of each reset synchronizer stops at the ``scan_mode`` mux that passes
the raw reset, and its first stage reaches only the second stage. The 72 gate
outputs at the partition are the inverted outputs inside the flops' own
models, which drive nothing. At the top, 292 stages are the four partitions'
288 and the top's four.

The check was seen to fail on two copies of the partition's netlist, made by
the generators in ``tests/cases/own_checks/``. Both change
``u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_``, the
second stage of bit 3 of write pointer 0, whose ``D`` is its first stage. The
first ties its ``SCE`` to ``1'b0``, as a flop left out of a chain would be.
The second swaps its ``D`` and ``SCD``, which puts the first stage on the
input that the scan mux selects in shift. Each copy went through the make
target as ``FLAT_GROUP_NETLIST``, so the top carried it in all four
partitions::

   python3 tests/cases/own_checks/scan_enable_tied.py $SNAP/reports/dsmac_group_final.v $OUT/sce_low.v \
     --instance 'u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_' --value 0
   python3 tests/cases/own_checks/scan_pins_swapped.py $SNAP/reports/dsmac_group_final.v $OUT/pins_swapped.v \
     --instance 'u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_'
   make scan-shift-proof BUILD_DIR=$OUT/sce_low FLAT_GROUP_NETLIST=$OUT/sce_low.v \
     FLAT_TOP_NETLIST=$SNAP/reports/dsmac_final.v
   make scan-shift-proof BUILD_DIR=$OUT/pins_swapped FLAT_GROUP_NETLIST=$OUT/pins_swapped.v \
     FLAT_TOP_NETLIST=$SNAP/reports/dsmac_final.v

.. code-block:: text

   scan shift proof: SCE high on 7,786 of 7,787 sg13g2_sdfrbpq_1, 265 of 265 sg13g2_slgcp_1
       SCE not high: u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
   u_buffer_reader/g_write_sync[0].u_write_sync/first_stage[3]$_DFF_PN0_ reaches 1 sg13g2_sdfrbpq_1 data
       u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1) data
   scan shift proof: FAIL  dsmac_group: SCE not held high on 1 of 7,787 scan flops, 1 of 72 synchronizer stages reach state elements or outputs (1 sg13g2_sdfrbpq_1 data), 20 s
   scan shift proof: FAIL  dsmac: SCE not held high on 4 of 35,738 scan flops, 4 of 292 synchronizer stages reach state elements or outputs (4 sg13g2_sdfrbpq_1 data), 47 s

   scan shift proof: SCE high on 7,787 of 7,787 sg13g2_sdfrbpq_1, 265 of 265 sg13g2_slgcp_1
   u_buffer_reader/g_write_sync[0].u_write_sync/first_stage[3]$_DFF_PN0_ reaches 1 sg13g2_sdfrbpq_1 data
       u_buffer_reader/g_write_sync[0].u_write_sync/data_out[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1) data
   scan shift proof: FAIL  dsmac_group: 1 of 72 synchronizer stages reach state elements or outputs (1 sg13g2_sdfrbpq_1 data), 20 s
   scan shift proof: FAIL  dsmac: 4 of 292 synchronizer stages reach state elements or outputs (4 sg13g2_sdfrbpq_1 data), 40 s

Both make runs ended with exit status 2. Five more bad inputs were run on
the partition alone. With ``A_DLY`` of the channel buffer wired to the same first
stage, the run failed on ``1 RM_IHPSG13_2P_512x32_c2_bm_bist input``. With the
``scan_en`` line of the case analysis removed from a copy of the constraints,
no scan flop had ``SCE`` high and 68 of the 72 stages reached their second
stage. The four left were the reset synchronizers' stages, which
``scan_mode`` alone cuts off. A copy with ``*first_stages*`` in the false path failed with
``*first_stages*/D matches no pin of dsmac_group``, a case analysis written
with ``get_pins`` failed as not understood, and a missing constraint file
failed before Yosys started.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - SCE high
     - Stages reaching a sink
     - Result
     - Time
   * - third pass netlists
     - partition
     - 7,787 of 7,787
     - 0 of 72
     - PASS
     - 19 s
   * - third pass netlists
     - top
     - 35,738 of 35,738
     - 0 of 292
     - PASS
     - 42 s
   * - ``SCE`` of one second stage tied low
     - partition
     - 7,786 of 7,787
     - 1 of 72
     - FAIL
     - 20 s
   * - ``SCE`` of one second stage tied low
     - top
     - 35,734 of 35,738
     - 4 of 292
     - FAIL
     - 47 s
   * - ``D`` and ``SCD`` of that flop swapped
     - partition
     - 7,787 of 7,787
     - 1 of 72
     - FAIL
     - 20 s
   * - ``D`` and ``SCD`` of that flop swapped
     - top
     - 35,738 of 35,738
     - 4 of 292
     - FAIL
     - 40 s
   * - SRAM pin on a first stage
     - partition
     - 7,787 of 7,787
     - 1 of 72
     - FAIL
     - 16 s
   * - ``scan_en`` left out of the case analysis
     - partition
     - 0 of 7,787
     - 68 of 72
     - FAIL
     - 16 s

Each level runs in one thread. The make target took 62 to 80 s for both
levels on a shared machine, with a peak of 1.0 GB at the top. With the mode
option in place, the func proof printed the same lines as before on the third
pass's netlists (PASS in 16 s at the partition and 41 s at the top).

What the shift proof leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stages' own next state. Reaching a stage's ``D``, clock or reset pin
  does not fail the proof, and a stage may well capture a wrong value in
  shift. The proof shows only that nothing else sees it while the case
  analysis holds.
- The capture cycle. With ``scan_en`` low and ``scan_mode`` high the second
  stages (``data_out``) do load the first stages, so a first stage disturbed
  during the shift can be captured into a chain and unloaded. Neither mode's
  constraints describe that cycle, and no capture pattern is run in this
  project.
- The edges of ``scan_en``, ``scan_mode`` and the resets. The proof works on
  constants, as the case analysis does, and says nothing about the cycles in
  which these inputs change.
- Setup on the same pins, which the shift constraints still check.
- Other commands of the constraint files. Only the case analysis and the hold
  false paths are read.

As in the func proof, the walk is structural once the constants are in, so
logic whose dependence on a stage cancels would be reported as a failure,
never missed. Flop and latch outputs are free, and every SRAM pin counts. The
runs above read the third pass's netlists. The target without overrides reads
``build/reports``. Hold on the second stages of the Gray synchronizers
(``data_out``) is not part of this exception. They are scan flops, and their
hold stays checked.
