Own checks on bad inputs
========================

Every check that the project writes must be seen to fail on a bad input. We
ran the scan shift simulation, the four-state reset simulation, the clock
report, the Gray-bus report and the floorplan check once on a good input and
once on a copy that carries one fault of the kind a real build can produce.
The good inputs are the second-pass final results (netlists, the netlists
written from the final databases with every cell, and the sign-off run's own
parasitics) and the placed databases of both levels. Below, ``$SNAP`` stands
for a copy of those results and ``$OUT`` for a folder outside the repository.

Each bad input is made from its good file by a generator in
``tests/cases/own_checks/``, so it can be made again. Every check failed on
its bad input with a non-zero exit status and a line that names the fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Generator
     - Good input
     - Bad input
   * - ``make scan-shift-group``
     - D and SCD of one scan flop swapped
     - ``scan_pins_swapped.py``
     - PASS, 12 chains, 7,787 flops
     - FAIL, exit 2
   * - ``make scan-shift-group``
     - SCD nets of two flops in chains 3 and 7 exchanged
     - ``scan_chains_crossed.py``
     - PASS
     - FAIL, exit 2
   * - ``tests/xprop/run.py``
     - Reset of the stream output's beat count removed
     - ``xprop_reset_removed.py``
     - XPROP PASS
     - XPROP FAIL, exit 1
   * - ``make clock-report``
     - 2.5 pF on the top's core trunk net to ``u_group3``
     - ``spef_extra_load.py``
     - PASS, 4.308 to 4.755 ns, skew 0.446 ns
     - FAIL, exit 2
   * - ``make gray-report``
     - 0.3 pF on bit 3 of write pointer 2 in the partition
     - ``spef_extra_load.py``
     - FAIL, write pointer 0 only (known)
     - FAIL, exit 2, write pointer 2 added
   * - ``make check-floorplan``
     - One flop moved 2 um below the channel buffer
     - ``placed_flop_in_keepout.py``
     - all targets met, both levels
     - FAIL, exit 2
   * - ``make check-floorplan``
     - ``frm_valid`` moved from the south to the north edge
     - ``placed_pin_on_wrong_edge.py``
     - all targets met
     - FAIL, exit 2
   * - ``make check-lef-pins``
     - ``frm_valid`` moved 5.76 um along the south edge in the partition's LEF
     - ``lef_pin_moved.py``
     - PASS, 230 pins at the partition and 511 at the top
     - FAIL, exit 2
   * - ``make check-lib-timing``
     - Rise hold of ``demod_valid[0]`` raised by 0.05 ns in the slow Liberty
     - ``liberty_arc_changed.py``
     - FAIL on the third-pass views at every corner (a fault of the views, below); PASS on views written again with
       propagated clocks
     - FAIL, exit 2, that arc alone
   * - ``make scan-shift-proof``
     - ``SCE`` of the second stage of bit 3 of write pointer 0 tied low, or its ``D`` and ``SCD`` swapped (record
       ``scan_func_proof``)
     - ``scan_enable_tied.py``, ``scan_pins_swapped.py``
     - PASS, 72 stages at the partition and 292 at the top
     - FAIL, exit 2, that first stage in every partition

Exit status 2 is make's own status when the script under it returns 1.

Scan shift simulation
---------------------

Both faults are in a copy of the partition's ``final.v``. Swapping D and SCD
of ``u_frame_output/hold_data[109]$_DFFE_PN0P_`` (flop 200 of chain 5) makes
that flop load functional data in shift. Exchanging the SCD nets of
``g_block_queue[2].u_block_queue/entry_data[251]$_DFFE_PP_`` and
``u_deframer/context_count[34]$_DFFE_PN0P_`` (flop 300 of chains 3 and 7)
crosses the two chains at the same depth, so every chain keeps its length and
the flop count still adds up. Only the random bits can show this fault.

::

   python3 tests/cases/own_checks/scan_pins_swapped.py $SNAP/dsmac_group/final.v $OUT/pins_swapped.v \
     --instance 'u_frame_output/hold_data[109]$_DFFE_PN0P_'
   make scan-shift-group BUILD_DIR=$OUT/pins_swapped SCAN_GROUP_NETLIST=$OUT/pins_swapped.v

   scan shift: chain 5 (1042 flops): 89 of 1007 bits wrong, first at cycle 1875, expected 1, got 0
   scan shift: chain 5 holds 1042 flops, more than 800
   scan shift: the chains hold 8113 flops, the netlist has 7787 scan flops
   scan shift: FAIL  3 of the checks on 12 chains failed

   python3 tests/cases/own_checks/scan_chains_crossed.py $SNAP/dsmac_group/final.v $OUT/chains_crossed.v \
     --first 'g_block_queue[2].u_block_queue/entry_data[251]$_DFFE_PP_' \
     --second 'u_deframer/context_count[34]$_DFFE_PN0P_'
   make scan-shift-group BUILD_DIR=$OUT/chains_crossed SCAN_GROUP_NETLIST=$OUT/chains_crossed.v

   total  7787 of 7787 scan flops
   scan shift: chain 3 (717 flops): 122 of 1332 bits wrong, first at cycle 1678, expected 1, got 0
   scan shift: chain 7 (716 flops): 122 of 1333 bits wrong, first at cycle 1677, expected 0, got 1
   scan shift: FAIL  2 of the checks on 12 chains failed

The good partition netlist passed in 48 s (12 chains of 311 to 717 flops),
and ``make scan-shift-top`` on the good top with its four partitions passed in
4.7 minutes (60 chains of 145 to 717 flops, 35,738 flops).

Four-state reset simulation
---------------------------

The generator copies every RTL file of ``design.json`` and deletes the line
``count <= '0;`` from the reset branch of ``dsmac_stream_out``. The count
then starts unknown and keeps itself unknown, and so does ``m_axis_tvalid``,
which is derived from it. ``make xprop`` has no variable for the RTL tree, so
the script was run directly with ``--root``.

::

   python3 tests/cases/own_checks/xprop_reset_removed.py $OUT/rtl
   python3 tests/xprop/run.py --root $OUT/rtl --out $OUT/xprop

   UNKNOWN 200.016 ns: m_axis_tvalid
   UNKNOWN 9150.732 ns: m_axis_tlast
   UNKNOWN 9542.430 ns: u_group1.frm_valid
   samples 3096, partition words 128, stream beats 0, frames 0 (0 after the core reset), AXI4-Lite responses 33
   XPROP FAIL

In all, 21 outputs were listed, among them ``s_axil_rdata`` and the ``frm_*``
ports of every partition, and no frame left the block. On the checkout's
own RTL ``make xprop`` passed in 33 s (3,096 samples, 14 frames, 12 of them
after the core reset, 33 responses).

Clock report
------------

The generator adds grounded capacitance at the driver of one net in a copy of
a SPEF, as a long detour or a short to a large conductor would. Here 2.5 pF
went on ``trunk_pin_3_net``, the top's core trunk from its last
``sg13g2_buf_16`` to ``u_group3/core_clk``, in the sign-off parasitics of the
slow corner. That is within the buffer's 4.8 pF maximum, so the fault shows
only as delay.

::

   python3 tests/cases/own_checks/spef_extra_load.py $SNAP/signoff/dsmac/parasitics/slow_1p08V_125C.spef \
     $OUT/dsmac_slow.spef --net trunk_pin_3_net --pf 2.5
   make clock-report BUILD_DIR=$OUT FLAT_REPORT_DIR=$OUT/reports STA_THREADS=2 \
     FLAT_GROUP_NETLIST=$SNAP/reports/dsmac_group_final.v FLAT_TOP_NETLIST=$SNAP/reports/dsmac_final.v \
     FLAT_GROUP_SPEF_SLOW=$SNAP/signoff/dsmac_group/parasitics/slow_1p08V_125C.spef \
     FLAT_TOP_SPEF_SLOW=$OUT/dsmac_slow.spef

   clock core+ctl     4.308 to    5.589 ns, skew 1.281 ns  MISS
   ...
   clock port registers: 532, worst offset from the mean 0.817 ns  FAIL
     core+ctl: 4.308 to 5.589 ns, skew 1.281 ns, against 4.3 to 5.1, skew 0.8
     port register u_group3/u_deframer/info_entry[301]$_DFFE_PN0P_/CLK is +0.817 ns from the core mean

The core sinks of ``u_group3`` read 5.285 to 5.589 ns, against 4.320 to
4.624 ns on the good input. In all, 22 port registers left their window, 20 of them
in ``u_group3`` and two elsewhere because the mean of core rose with them. The
good run, with the same settings and the snapshot's SPEF, printed the
second-pass figures again (core and ctl 4.308 to 4.755 ns, skew 0.446 ns,
worst port register 0.185 ns, PASS) in 3.5 minutes. Both runs used the same
version of the flat loader.

Gray-bus report
---------------

The same SPEF generator put 0.3 pF on ``write_gray[19]``, the net from the
launch flop of bit 3 of write pointer 2 (an ``sg13g2_sdfrbpq_1``) to its first
synchronizer stage, in the partition's slow sign-off parasitics. That is the
flop's maximum capacitance, about what 1.5 mm of extra wire would add. The copy
serves all four partitions, so every partition carries the fault.

The good input already fails this report, because bit 6 of write pointer 0
spreads by 1.462 to 2.008 ns (record ``second_pass``). The bad run is judged
by the problems that it adds.

::

   python3 tests/cases/own_checks/spef_extra_load.py $SNAP/signoff/dsmac_group/parasitics/slow_1p08V_125C.spef \
     $OUT/dsmac_group_slow.spef --net 'write_gray\[19\]' --pf 0.3
   make gray-report BUILD_DIR=$OUT FLAT_REPORT_DIR=$OUT/reports STA_THREADS=1 \
     FLAT_GROUP_NETLIST=$SNAP/reports/dsmac_group_final.v FLAT_TOP_NETLIST=$SNAP/reports/dsmac_final.v \
     FLAT_GROUP_SPEF_SLOW=$OUT/dsmac_group_slow.spef FLAT_TOP_SPEF_SLOW=$SNAP/signoff/dsmac/parasitics/slow_1p08V_125C.spef \
     FLAT_GROUP_SPEF_FAST=$SNAP/signoff/dsmac_group/parasitics/fast_1p32V_m40C.spef \
     FLAT_TOP_SPEF_FAST=$SNAP/signoff/dsmac/parasitics/fast_1p32V_m40C.spef

   gray slow: 32 buses, worst bit 2.343 ns, worst spread 2.008 ns, 26 other synchronizers, 8 problems  FAIL
     u_group0 write 0 spread 2.008 ns
     u_group0 write 2 spread 1.391 ns
     ...
     u_group3 write 2 spread 1.391 ns
   gray fast: 32 buses, worst bit 0.799 ns, worst spread 0.659 ns, 26 other synchronizers, 0 problems  PASS

.. list-table::
   :header-rows: 1

   * - Slow corner, ``u_group0 write 2``
     - Good
     - Bad
   * - bit 3, launch to first stage
     - 0.352 ns
     - 1.732 ns
   * - bits 0 to 7
     - 0.341 to 0.422 ns
     - 0.341 to 1.732 ns
   * - spread
     - 0.081 ns, met
     - 1.391 ns, MISS
   * - problems in the run
     - 4
     - 8

The first-stage slack of bit 3 stayed at 7.458 ns, since the load sits ahead
of that stage. Both runs took 7.6 minutes for the two corners on one thread
each, with the flat loader that reads the partition's own constraints at
every instance.

Floorplan check
---------------

Both faults are in a copy of the partition's ``placed.odb``, next to a copy of
its ``floorplan/floorplan.mk``. The first moves
``u_buffer_reader/busy[0]$_DFFE_PN0P_`` from (1141.92, 782.46) um to
(754.83, 1044.53) um, 2 um below the channel buffer and so inside its 10 um
keep-out. The second mirrors the pin of ``frm_valid`` to the north edge.

::

   openroad -python -exit tests/cases/own_checks/placed_flop_in_keepout.py \
     build/dsmac_group/placed.odb $OUT/keepout/dsmac_group/placed.odb --instance 'u_buffer_reader/busy\[0\]$_DFFE_PN0P_'
   make check-floorplan BUILD_DIR=$OUT/keepout CHECK_LEVELS=dsmac_group

   dsmac_group: FAIL  1 cells inside a macro keep-out
   check_floorplan: 1 faults

   openroad -python -exit tests/cases/own_checks/placed_pin_on_wrong_edge.py \
     build/dsmac_group/placed.odb $OUT/pin/dsmac_group/placed.odb --pin frm_valid
   make check-floorplan BUILD_DIR=$OUT/pin CHECK_LEVELS=dsmac_group

   dsmac_group: FAIL  pin frm_valid at x 1348.3 on the north edge, expected on the south edge between 421 and 1526 um

On the unchanged copies of both placed databases every line read ``ok``
(67 at the partition, 79 at the top) and the check printed ``check_floorplan:
all targets met``. The top's placed database was written after the second
pass, whose check had found one flop 0.24 um inside a keep-out.

Hand-off view checks
--------------------

These two checks ran on the third-pass final results of both levels, laid out
as a build folder in ``$SNAP``, with the partition's corner SPEFs written again
by its own rule (``eco_extract.tcl``). They compare the hand-off copies, so the
LEF and Liberty are the ones ``make handoff`` ships.

The LEF check reads every pin of the abstract and every block terminal of the
final database and compares names, directions, use, layers and rectangles, and
the macro's size. The bad LEF moves the one Metal4 shape of ``frm_valid`` by
5.76 um along the south edge.

::

   make handoff BUILD_DIR=$SNAP FLOW_THREADS=2 STA_THREADS=2

   check_lef_pins: dsmac_group: 230 pins with 268 shapes against 230 block terminals, 0 faults  PASS
   check_lef_pins: dsmac: 511 pins with 556 shapes against 511 block terminals, 0 faults  PASS

   python3 tests/cases/own_checks/lef_pin_moved.py $SNAP/handoff/dsmac_group/dsmac_group.lef \
     $OUT/lef/dsmac_group/dsmac_group.lef --pin frm_valid --dx 5.76
   make check-lef-pins BUILD_DIR=$SNAP LEF_CHECK_DIR=$OUT/lef LEF_CHECK_LEVELS=dsmac_group

   check_lef_pins: dsmac_group: pin frm_valid: database shape Metal4 (1348.17 0) (1348.47 1) is not in the LEF
   check_lef_pins: dsmac_group: pin frm_valid: LEF shape Metal4 (1353.93 0) (1354.23 1) is not in the database
   check_lef_pins: dsmac_group: 230 pins with 268 shapes against 230 block terminals, 2 faults  FAIL

The Liberty check times the partition's hand-off netlist with the SPEF of the
same corner and the constraints that the view session read (``view_slow.sdc``
and so on), without driving cells, source latency or derating, as
``write_timing_model`` works. The clocks are propagated through the routed
tree. Every single-bit port and the first and last bit of every bus are
compared, 37 ports and 114 arcs a corner: setup and hold at the inputs and
clock to output at the load that the constraints put on the port.

On the third-pass views it failed on every arc at every corner. The views of
the partition are written on ideal clocks, because ``write_views.tcl`` reads
``placed.sdc``, which the flow wrote before the clock tree and which carries no
``set_propagated_clock``. The arcs therefore leave out the partition's own tree,
although its clock-tree arcs (1.709 to 2.016 ns on ``core_clk``, 1.256 to 1.473
ns on ``grp_clk`` at slow) report it. The top reads these views with its clocks
propagated and takes the arcs as they stand. At slow the views give the outputs
1.4 to 2.0 ns too early, ask 1.3 to 1.9 ns too little hold at the inputs and 1.0
to 2.0 ns too much setup.

::

   lib timing slow: 114 arcs on 37 ports, worst difference +2.004 ns in setup and hold, -2.016 ns clock to output, 114 faults  FAIL
   lib timing typ: 114 arcs on 37 ports, worst difference +1.294 ns in setup and hold, -1.304 ns clock to output, 114 faults  FAIL
   lib timing fast: 114 arcs on 37 ports, worst difference +0.899 ns in setup and hold, -0.911 ns clock to output, 114 faults  FAIL

.. list-table::
   :header-rows: 1

   * - Slow corner, ns
     - View
     - Layout
     - Difference
   * - ``frm_valid`` rise, clock to output
     - 1.579
     - 3.480
     - -1.902
   * - ``demod_valid[0]`` rise, hold to ``grp_clk``
     - -1.790
     - -0.515
     - -1.276
   * - ``demod_valid[0]`` rise, setup to ``grp_clk``
     - 1.870
     - 0.603
     - +1.266

With its ``set_propagated_clock`` line taken out, the check passes on the same
slow view (setup and hold within 0.001 ns, clock to output within 0.007 ns), so
the clocks are the whole difference. To see the check pass we wrote the three
corner views again with ``write_views.tcl`` from the same database and SPEFs,
with ``set_propagated_clock [all_clocks]`` added to the end of the SDC it reads,
and ran ``make handoff`` on a copy of ``$SNAP`` that held these views. The bad
input raises one hold value of that slow view by 0.05 ns, the hold uncertainty.

::

   lib timing slow: 114 arcs on 37 ports, worst difference +0.000 ns in setup and hold, -0.007 ns clock to output, 0 faults  PASS
   lib timing typ: 114 arcs on 37 ports, worst difference +0.000 ns in setup and hold, -0.008 ns clock to output, 0 faults  PASS
   lib timing fast: 114 arcs on 37 ports, worst difference -0.000 ns in setup and hold, -0.009 ns clock to output, 0 faults  PASS
   handoff: 29 files under $OUT/propagated/handoff, listed in MANIFEST.tsv

   python3 tests/cases/own_checks/liberty_arc_changed.py $OUT/propagated/handoff/dsmac_group/dsmac_group_slow.lib \
     $OUT/lib/dsmac_group_slow.lib --pin 'demod_valid[0]' --timing-type hold_rising --related-pin grp_clk \
     --table rise_constraint --ns 0.05
   make check-lib-timing BUILD_DIR=$OUT/propagated LIB_CHECK_VIEW_DIR=$OUT/lib LIB_CHECK_CORNERS=slow

   lib timing slow: 114 arcs on 37 ports, worst difference +0.050 ns in setup and hold, -0.007 ns clock to output, 1 faults  FAIL
     hold_rising  demod_valid[0]       rise  grp           -0.465    -0.515    +0.050  FAIL

Each ``make handoff`` took about 3.5 minutes on two threads, the Liberty check
about 45 s a corner. On the third-pass results ``make handoff`` stops at
``check-lib-timing`` and writes no manifest. The partition's views have not
been written again in the flow, and the top has not been repaired or signed
off against views with propagated clocks.

Unit benches and the pre-route port check (fifth pass)
-------------------------------------------------------

The four unit benches became ``make unit`` and a CI part in the fifth pass.
Each was run once in a copy of the checkout outside the repository, with one
planted RTL fault. The faults are one-line edits and are listed here rather
than kept as generators.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Good RTL
     - Bad RTL
   * - ``make unit-reseq``
     - ``lookup_page <= '0`` in the resequencer's lookup stage
     - 68 passed, 0 failed (28 s)
     - hung until the 600 s time-out, exit 124
   * - ``make unit-group``
     - pointer byte taken at byte index 1 in the deframer
     - 9 passed, 0 failed
     - 1 passed, 8 failed
   * - ``make unit-bpi-decrypt``
     - AES reduction polynomial 0x1d in ``aes_mix_column``
     - 9 passed, 0 failed
     - 1 passed, 8 failed
   * - ``make unit-top``
     - bit 0 of every register read inverted
     - PASS (buffer and registers)
     - ``tb_registers``: FAIL, 100 errors

The resequencer bench had no time-out before this run, so its fault would
have held CI, and the decryption bench failed to build when run alone on a
clean tree. Both are fixed, and the bad decryption run above is the one after
that fix.

The pre-route hook ``partition_ports.tcl`` now checks that every switching
input port has a buffer, the north ones within 100 um of port and pin. On the
fourth pass's final database, which has none of those buffers, it stops with::

   partition ports: 38 port buffers in front of partition pins, the north ones at most 0.0 um from port or pin
   Error: pp_test.tcl, 19 partition ports: 180 ports without a buffer by port and pin: {demod0_data[0] (no buffer)} ...

Those are the 180 ports of sign-off's ``port_buffers`` item in that pass.

Not covered
-----------

- The keep-out line gives a count, not the cell. Naming the first few
  intruders, as the capture check does, would save a search.
- ``make xprop`` was not run on the bad tree, because it takes no RTL root.
- The SPEF faults were put into the slow corner only, where the clock targets
  are set. The fast corner of ``make gray-report`` read the good parasitics.
- The bad scan netlists were simulated at the partition only, not inside the
  top.
- The Liberty check compares 37 of the partition's 216 timed ports, and only
  setup, hold and clock to output. Clock-tree arcs, transitions, the top's
  Liberty and the shift mode are not compared. The bad Liberty was run at the
  slow corner only.
- The LEF check covers pins and size, not the obstructions.
- The unit benches' faults were planted once each by hand, with no generator.
