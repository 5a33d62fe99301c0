Power by class, and power and IR drop in scan shift
===================================================

This record splits sign-off's functional power of both levels by class of
cell, and measures power and static IR drop in scan shift, where the tester
runs every chain of all four partitions and the top at once at 25 MHz. All
figures come from the release 1.0 build (the ninth pass's clean-checkout
build) at the typical corner, read in place: the final databases, netlists
and SPEF of both levels, and the sign-off runs' ``power/instances.tsv``,
``report.json`` and activity.

Power by class in func
----------------------

``make power-classes`` reads each level's ``power/instances.tsv`` (sign-off's
power of every instance on the bench's workload) and the level's final
netlist, sorts every instance into one class, and checks that the classes
add up to sign-off's ``power_mw``. It fails on a line it cannot read, on an
instance it cannot class, on a netlist instance without power and on a sum
that differs from sign-off's by more than 1e-6 mW.

The classes follow the netlist, not the names, wherever they can:

* The clock network is the fan-in of every clock pin (flops, clock gates,
  SRAM and partition clock pins) through buffers, inverters, clock gates and
  the root muxes, plus the tree builder's dummy loads on clock nets.
* Clock delay pads are cells of that network named as delay cells: the tree
  builder's latency buffers (``delaybuf_N_core``, ``delaybuf_N_grp``), the
  root pads of ``eco_clock_pad.tcl`` and ``clock_pad.tcl``, the top's ECO
  pads (``eco_core_pad_N``, ``eco_ctl_pad_N``) and the trunk's own delay
  cells (``trunk_pad_N``, ``*_tap_N_pad_N``, ``scan_line_pin_N_pad_N``). A
  cell so named off the clock network is an error.
* Registers are the Liberty flops (scan and plain), clock gates the
  ``clock_gating_integrated_cell`` latches, SRAMs the Liberty memories, and
  other logic every remaining cell with an output. Fill and antenna cells
  are in the power table but not in the netlist.
* At the top, each partition adds its own run's power, as sign-off's top
  power does.

.. list-table:: Partition ``dsmac_group``, workload, 25.146 mW
   :header-rows: 1

   * - class
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share
   * - clock tree
     - 2,531
     - 7.438
     - 3.685
     - 0.0034
     - 11.126
     - 44.2%
   * - clock delay pads
     - 91
     - 1.463
     - 0.479
     - 0.0001
     - 1.942
     - 7.7%
   * - clock gates
     - 265
     - 0.467
     - 0.012
     - 0.0001
     - 0.479
     - 1.9%
   * - registers
     - 7,859
     - 8.536
     - 0.231
     - 0.0055
     - 8.772
     - 34.9%
   * - other logic
     - 34,520
     - 0.955
     - 1.821
     - 0.0058
     - 2.781
     - 11.1%
   * - SRAMs
     - 2
     - 0.045
     - 0.000
     - 0.0004
     - 0.046
     - 0.2%
   * - fill and antenna
     - 71,279
     - 0
     - 0
     - 0.0000
     - 0.000
     - 0.0%
   * - sum
     - 116,547
     - 18.903
     - 6.228
     - 0.0154
     - 25.146
     -

In the partition every one of the 2,300 ``sg13g2_buf_16`` is on the clock
network. The tree has 2,183 of them as drivers (10.54 mW) and 26 as dummy
loads (0.41 mW). The other 322 tree cells are 320 smaller dummy loads (264
of them ``sg13g2_inv_1``), the grp root mux and the input buffer of a clock
port, 0.18 mW in all. The 91 pads are all
``sg13g2_buf_16``: 74 core and 13 grp latency buffers of the tree builder
(1.704 and 0.140 mW) and the 4 root pads of the ECO (0.098 mW). The 52
latency buffers at the partition's top level of hierarchy take 1.18 mW, the
35 inside modules (before clock gates and SRAMs) 0.66 mW. The registers are
7,787 scan flops (8.398 mW) and 72 plain flops of the synchronizers and
reset synchronizers (0.374 mW). Leakage is 15 uW in all.

.. list-table:: Top ``dsmac``, workload, 119.229 mW with its four partitions
   :header-rows: 1

   * - class
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share
   * - clock tree
     - 1,838
     - 6.616
     - 4.079
     - 0.0022
     - 10.697
     - 9.0%
   * - clock delay pads
     - 88
     - 0.278
     - 0.065
     - 0.0000
     - 0.342
     - 0.3%
   * - clock gates
     - 132
     - 0.228
     - 0.001
     - 0.0001
     - 0.230
     - 0.2%
   * - registers
     - 4,594
     - 5.229
     - 0.075
     - 0.0032
     - 5.307
     - 4.5%
   * - other logic
     - 19,271
     - 0.889
     - 0.931
     - 0.0040
     - 1.824
     - 1.5%
   * - SRAMs
     - 6
     - 0.243
     - 0.001
     - 0.0019
     - 0.246
     - 0.2%
   * - partitions, their own runs
     - 4
     - 75.612
     - 24.910
     - 0.0618
     - 100.584
     - 84.4%
   * - fill and antenna
     - 122,867
     - 0
     - 0
     - 0.0000
     - 0.000
     - 0.0%
   * - sum
     - 148,800
     - 89.094
     - 30.062
     - 0.0731
     - 119.229
     -

The top's own cells draw 18.645 mW. Its clock tree holds the designed trunk
and the tree builder's trees, 1,360 ``sg13g2_buf_16`` (9.29 mW) and 96
``sg13g2_inv_8`` repeaters (0.85 mW) among them. Its pads are the trunk's
delay cells (85 cells, 0.317 mW, the scan line's 11 idle in func) and the
ECO's three root pads (0.025 mW). In both levels the clock network
(tree, pads and gates) is the sign-off's ``clock_power_mw`` to 0.1 uW
(13.547 and 11.269 mW), the registers its ``sequential_power_mw`` and the
other logic its ``combinational_power_mw``, so the classes split the
sign-off's own groups rather than regroup them.

Both runs end ``sign-off power_mw 25.1459, sum of classes 25.1459, difference
-2.84e-13 mW`` and ``sign-off power_mw 119.2287, sum of classes 119.2287,
difference -1.99e-11 mW``, then ``POWER CLASSES PASS``.

The check was seen to fail on three bad inputs, each copied into a scratch
run folder:

.. code-block:: text

   power-classes: dsmac_group: .../run_garbled/power/instances.tsv:1000: line not read: [...'nan-ish']
   POWER CLASSES FAIL
   power-classes: dsmac_group: 1 netlist instances have no power (clkbuf_leaf_44_core_clk ...)
   POWER CLASSES FAIL
   power-classes: dsmac_group: the classes differ from sign-off's total by -94.082820 mW
   POWER CLASSES FAIL

The first two ran through ``make power-classes`` with ``POWER_GROUP_RUN`` on
the copy (one total replaced by text, one clock buffer's row deleted) and
stopped make with an error. The third gave the partition's table the top's
``report.json``. A netlist with the clock gate renamed to a cell that no
Liberty holds stops with ``cell sg13g2_lgcp_x1 is in no Liberty``.

Scan shift activity
-------------------

In shift, ``scan_mode`` and ``scan_en`` are 1, every reset is held at 1, and
``scan_clk`` runs every root at 25 MHz (period 40 ns): the top's core and
ctl roots and the grp root of each partition. Every clock gate is open,
because ``scan_en`` drives its test enable. The functional inputs are held,
and only the scan inputs change.

A shift cycle moves every chain by one flop, so a flop changes state when
its neighbour upstream holds the other value. We take the toggle rate of the
scan data as 0.5 a cycle, which is what a random fill of the chains gives,
the usual worst case of an ATPG pattern set. We also run 1.0, the
alternating fill 0101..., which changes every flop in every cycle and bounds
every pattern. The project's scan shift simulation flushes a 0 through the
chains, which toggles almost nothing, so it would understate the load, and
it was not extended to record toggles.

``make ir-split-shift`` runs the IR split on the same databases, parasitics
and pin model as in func (each rail fed over its block pins on its highest
layer, the technology LEF's resistances, each partition's power drawn at
the top), with the shift constraint sets and the partition's shift timing
view. In each session every input gets 0 transitions, the scan inputs and
every flop output ``SHIFT_TOGGLE`` transitions a 40 ns cycle, and OpenSTA
propagates the activity through the logic between. The clock network takes
its clock's activity. The SRAM outputs keep no activity (OpenSTA leaves
their pins unknown), and neither do the partitions' outputs at the top, so
logic driven by them alone stays still. The top reads each partition as its shift power
from the partition's own session.

Results
-------

.. list-table:: Power in shift, mW
   :header-rows: 1

   * - level
     - toggle rate
     - sequential
     - combinational
     - clock
     - SRAMs
     - total
   * - partition
     - 0.5
     - 13.900
     - 16.600
     - 4.250
     - 0.932
     - 35.59
   * - top's own cells
     - 0.5
     - 6.350
     - 8.690
     - 2.030
     - 1.610
     - 18.68
   * - block, top with four partitions
     - 0.5
     -
     -
     -
     -
     - 161.05
   * - partition
     - 1.0
     - 25.900
     - 33.000
     - 4.810
     - 1.000
     - 64.70
   * - top's own cells
     - 1.0
     - 12.100
     - 17.400
     - 2.460
     - 2.290
     - 34.17
   * - block, top with four partitions
     - 1.0
     -
     -
     -
     -
     - 292.98

For comparison, the workload in func draws 25.15 mW in a partition and
119.23 mW in the block. Shift at a random fill takes 1.42 times the
partition's func power although its clock runs at a fifth of the rate,
because every flop and its logic switch at 12.5 MHz and every clock gate is
open. Most of it is combinational: the propagated activity of the AES, DES
and CRC logic behind the scan flops.

.. list-table:: Static IR drop in shift, worst pin (limits 1.5% a level, 3% together)
   :header-rows: 1

   * - toggle rate
     - level
     - VDD
     - VSS
     - result
   * - 0.5
     - partition
     - 3.210 mV (0.268%)
     - 3.552 mV (0.296%)
     - met
   * - 0.5
     - top
     - 0.900 mV (0.075%)
     - 0.973 mV (0.081%)
     - met
   * - 0.5
     - sum
     - 4.110 mV (0.342%)
     - 4.525 mV (0.377%)
     - met
   * - 1.0
     - partition
     - 6.332 mV (0.528%)
     - 6.842 mV (0.570%)
     - met
   * - 1.0
     - top
     - 1.636 mV (0.136%)
     - 1.770 mV (0.148%)
     - met
   * - 1.0
     - sum
     - 7.968 mV (0.664%)
     - 8.612 mV (0.718%)
     - met

Shift meets the split at either rate. The partition's worst pins move from
the clock buffers of func to the CRC-32 logic of the frame output
(``u_frame_output/u_crc32_step``, about (960, 370) um), where the
propagated activity is densest, and the top's worst pin is the partition
``u_group3`` itself. Power and drop grow almost in proportion to the
toggle rate (the clock's share does not), and even the alternating fill
uses under two fifths of the partition's share and a quarter of the sum's
limit. The test program therefore needs no limit on toggle rate or fill for
static IR drop.

Lines of the run at 0.5:

.. code-block:: text

   dsmac_group shift activity: 7859 register outputs at 0.5 transitions a cycle; pins by origin:
     propagated 152599, input 1849, clock 2182, user 7859, unknown 128
   dsmac_group VDD worst pin u_frame_output/u_crc32_step/_560_ on Metal1 at (972.9, 363.3) um, 3.210 mV
   dsmac_group VSS worst pin u_frame_output/u_crc32_step/_576_ on Metal1 at (954.9, 373.9) um, 3.552 mV
   dsmac shift activity: 4594 register outputs at 0.5 transitions a cycle; pins by origin:
     propagated 78774, unknown 2925, user 4594, input 3394, clock 90
   dsmac power 18.67 mW without its partitions, 161.00 mW in the analysis with them
   dsmac with its 4 partitions: 161.05 mW
   IR SPLIT PASS

Commands
--------

The release build is read in place and every output goes to a scratch
folder ``OUT``:

.. code-block:: text

   make power-classes BUILD_DIR=$RELEASE/build POWER_OUT=$OUT/power_classes
   make ir-split-shift BUILD_DIR=$RELEASE/build IR_SHIFT_OUT=$OUT/shift_050 SHIFT_TOGGLE=0.5
   make ir-split-shift BUILD_DIR=$RELEASE/build IR_SHIFT_OUT=$OUT/shift_100 SHIFT_TOGGLE=1.0

``power-classes`` takes 4 s a level. Each shift split took 4 to 5 minutes
on 2 threads. A toggle rate outside (0, 1] stops the split (``toggle rate
1.5 is outside (0, 1]``, then ``IR SPLIT FAIL``), and so does a session in
which any flop output fails to keep the shift activity.

Not checked
-----------

The shift figures are vectorless beyond the flops. OpenSTA's propagated
activity counts no glitches and does not know the correlation between
neighbouring flops of a chain, so the combinational share is an estimate; a
simulation of a random fill through the chains with toggles recorded was
not run. Only static drop at the typical corner was analysed. The
simultaneous switching of every chain at the scan_clk edge is a dynamic
drop, which this analysis does not see, and the capture cycle of a test is
neither constrained nor measured.
