Third pass: ECO on sign-off's parasitics, scan inputs in func, a rebuilt top
===========================================================================

The second pass (record ``second_pass``) left both levels at FAIL. This pass
changed the ECO to time on the parasitics that sign-off extracts, added
drivers at the SRAM inputs and isolation of the synchronized pointer bits,
declared the partitions' scan inputs untimed for setup in func, and mended
the top's trunk supply pins, antenna rounds and ``scan_mode``. The partition
was taken again from its routed base (5_route.odb, unchanged since the second
pass), the top from synthesis, since its functional constraints changed. The
RTL is unchanged (047e45b).

Causes found
------------

Setup and slew that the ECO did not see
   Sign-off extracts with the technology LEF's via resistance (20 ohm a cut
   on Via1 to Via4) and scales every capacitance by 1.12 at the slow corner.
   The flow's RC setting gives the vias 2 ohm, and the ECO read one nominal
   extraction for both corners. On the partition's routed base the ECO's
   first reading moved from +0.29 ns (second pass, nominal) to -0.63 ns on
   sign-off's parasitics, before the root pads.

The key store's address slew (0.632 ns against 0.595 ns)
   ``A_ADDR[0]`` was driven by a ``sg13g2_buf_1`` about 430 um away. Each
   SRAM input whose driver stands over 150 um away now gets a
   ``sg13g2_buf_4`` 8 um in front of the keep-out: 35 pins at the partition,
   187 at the top.

Scan inputs timed at the core clock in func (-2.325 ns at the top)
   In func ``scan_en`` is 0, so no scan flop selects its scan input. The
   partitions' Liberty views carry the scan inputs' setup arcs without that
   condition. The top's functional constraints now take ``scan_in[0]`` to
   ``scan_in[47]`` out of setup (hold stays), and ``make scan-func-proof``
   (record ``scan_func_proof``) proves on both final netlists that no scan
   input reaches a register, latch, clock gate, SRAM input or output in func.
   The partition's own constraints need no such line, since its netlist is in
   view and the case analysis blocks the muxes. The crossings check then took
   the scan inputs for asynchronous; an ``other`` entry limited to
   ``u_group*.scan_in`` in func covers them.

Trunk cells on no supply net (320 pins)
   ``global_connect`` skips dont_touch cells. The trunk stage and the ECO now
   release them for the connection (``eco: 160 dont_touch cells tied to the
   grid``). The trunk stage then stopped in timing repair with EST-0104
   (inconsistent parasitics state), so it estimates the parasitics again after
   the connection.

Crossings ``tool:`` rows at the partitions' reset pins
   The crossings check does not enter macros. ``other`` entries limited by
   ``to`` to ``u_group*.core_rst_n`` and ``u_group*.grp_rst_n``, ahead of the
   reset entry, state what it cannot verify; the grp reset entry, which then
   matched nothing, is gone. The check passed on the second pass's top with
   them (``signoff run --only crossings``, 32 s), and both ``tool:`` rows are
   removed.

The top's antenna rounds
   A trial of the functional round on the second pass's top (sign-off's
   parasitics, old views) routed 3,428 nets clean, found 57 antenna nets,
   and routed 91 diodes clean in 14 minutes with no stall; 13 more diodes in
   a second round left 0 nets. Jumpers on the global routes ahead of the
   detailed route, tried first in the same trial, left 9 pins without an
   access point (DRT-1231) and stopped the router, so they were dropped. The
   top now takes up to three diode rounds with a 10% ratio margin.

Changes
-------

* ``flow/scripts/eco_extract.tcl`` sets the LEF's cut resistances, extracts,
  and writes slow (C x 1.12) and fast (C x 0.88) copies; ``eco.tcl`` reads
  them per corner. Margins: setup 0.1 ns at both levels (0.3 at the
  partition before), slew 10% (15 before).
* ``eco.tcl``: SRAM input drivers, pointer-bit isolation (loads other than
  first stages over 40 um away go behind a ``sg13g2_buf_2`` by the flop; 4 at
  the partition), a port buffer on ``scan_mode`` and its case analysis lifted
  for ``repair_design``.
* ``flow/scripts/eco_setup.tcl``: a last partition round that sizes cells
  (no buffers, no cloning) on the finished wires and diodes.
* ``flow/eco.mk`` holds the ECO rules and stamps the ECO by its content;
  the top's floorplan follows the partition abstract's content, not its date.
* The partition's views read sign-off's parasitics of their corner.
* ``constraints/dsmac_func.sdc``: setup false path from ``scan_in[0..47]``.

Partition
---------

Shift round: hold at 334 endpoints under the 0.1 ns margin (worst -0.87 ns
on sign-off's parasitics) to +0.029 ns; 1,704 nets routed again to 0
violations. Functional round: four root pads (core sinks 1.749 to 2.028 ns
behind the pin on sign-off's parasitics), 4 ports buffered, 35 SRAM inputs
and 4 pointer bits given drivers, 12 gated roots split, repair_design 10
buffers, setup from -0.63 to +0.064 ns (71 resized, 23 pin swaps, one
endpoint left under the margin), 102 hold buffers, 1,572 nets to 0
violations, antenna rounds of 27, 1 and 0 diodes.

Sign-off on that database (stopped after the slack check to make room for
the next round) read setup -0.083 ns at slow over 5 AES endpoints into
``result_data``, with electrical passing. The setup round then read -0.08 ns
on the finished wires, sized 6 cells and swapped 12 pin pairs to +0.102 ns,
added 9 hold buffers, and routed 176 nets again with one diode.

Sign-off (``signoff run signoff/dsmac_group.toml -j 6 --record``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - -0.043 / +0.875 / +1.270
     - +0.299 / +0.178 / +0.098
   * - shift
     - +16.766 / +17.847 / +18.446
     - +0.299 / +0.178 / +0.046

Verdict FAIL with 28 checks passing, among them DRC with the extra rules
(4,703 s), LVS, antenna, electrical (the key store's address pins now pass),
grid, IR (0.072%), crossings, equivalence, RTL match, gate simulation,
mutants (26 of 30, 15 of 20), coverage (99.70% of lines, 99.07% of branches)
and the die-area goal (1,944,420 um2 against 1,950,000). The only miss:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 562 s
           fail setup/func/slow_1p08V_125C: -0.042747 ns (at least 0), u_bpi_decrypt/u_des/decrypting$_DFFE_PN0P_/Q
           to u_bpi_decrypt/result_data[64]$_DFFE_PN0P_/D; 2 of 16019 endpoints miss, by 0.07986 ns in all
   SIGNOFF FAIL dsmac_group (not signed off): 28 passed; failed: slack

The remaining miss, -0.043 ns over 2 endpoints, is the DES result into
``result_data[64]``: the last stage is a ``sg13g2_buf_1`` from placement that
drives 73.6 fF across to the register (0.507 ns, slew 0.47 ns). The setup
round's reading (+0.102 ns) came before its own reroute; after it the path
lost 0.14 ns, as the functional round's did (+0.064 to -0.083 ns). Nets that
a round changes get no parasitics in its session (EST-0027, wire-load
fallback), so the round cannot see the cost of its own rerouting.

Top
---

The top was rebuilt from synthesis, because its functional constraints
changed. The trunk stage put the four partition pins at 2.778 to 2.782 ns
(2 delay cells at the root) and tied the trunk's supply pins; it first
stopped in timing repair with EST-0104, mended by estimating the parasitics
again after the connection. Detailed routing took 46 minutes to 0
violations; the route stage's own antenna repair then spent 55 minutes on
two rounds (40 and 7 diodes), one router iteration alone 25 minutes, and
ended clean.

ECO, shift round: hold from -0.44 ns (343 endpoints under the margin) to
+0.100 ns, 10 hold buffers, 1,693 nets routed again. Functional round
(partition views of the functional round): 9 ports buffered, 187 SRAM
inputs given drivers, 11 gated roots split, repair_design 25 buffers in 15
nets and 5 resized, setup from -1.545 to -0.717 ns (71 resized, 45 pin
swaps; rebuffering failed on the read mux of ``u_registers``, RSZ-0075),
hold repair stopped at -0.131 ns on ``s_axil_rdata[31]`` (its setup margin
held it), 2,206 nets to 0 violations, antenna rounds of 111 and 3 diodes to
0 nets, 159 trunk cells tied to the grid.

Sign-off (``signoff run signoff/dsmac.toml -j 10 --record``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.072 / +1.533 / +2.349
     - +0.298 / +0.136 / +0.059
   * - shift
     - +15.361 / +18.553 / +20.361
     - +0.298 / +0.136 / +0.059

Timing is met in both modes at every corner: the routed result read better
than the ECO's estimate (-0.717 ns there), the opposite of the partition.
Grid, IR, antenna, crossings, clocks, sdc, exceptions, equivalence, RTL
match, gate simulation, mutants, coverage and power pass. The run still
listed the pending row for setup, which it counts as a failure. It fails
on:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/slow_1p08V_125C: 11 pins over; worst partition_antenna_62/A 3.125 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire17525/X 481.9 fF (at most 300)
           fail port_buffers: 180 ports meet logic with no buffer or pad between: demod0_data[0], ... and 175 more
   FAIL  constrained  18 of 19 items passed
           fail inputs: 8 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_in[10],
           scan_in[11], scan_in[22], scan_in[23], scan_in[34] and 3 more
   ERROR lvs          13 of 14 items passed
           error inside/dsmac_group: nothing shows that this macro is clean: give its SPICE as netlist, or give
           its gds and sign that off first

DRC (main rules) had not finished when this record was written, after 73
minutes, so the run wrote no verdict line and no figures: the ``dsmac`` rows
of ``runs/signoff.csv`` still hold the second pass's figures, and the top's
IR split could not run (it needs the run's report).

Causes, as far as read:

* ``port_buffers``: the ECO gives no buffer to a port wired to a partition
  pin, taking the partition's own port buffer for enough. Sign-off wants one
  between the top's port and the macro. In the second pass the shift round's
  hold buffers on the demod inputs stood there; this pass's shift round added
  10 hold buffers, none on them.
* ``constrained``: ``scan_in`` of the grp chains (10 and 11 of each
  partition) are cut in every mode. The new func false path covers them, and
  in shift the top holds ``grp*_clk`` at 0, so the partition view's arcs on
  those pins, which refer to ``grp_clk``, time nothing. The false path should
  leave the grp chains out; that is a change of the top's constraints and a
  new top run.
* ``electrical``: the slew on the partitions' antenna diodes is on nets that
  a partition output drives across the band, and the two capacitances are on
  ``wire*`` buffers of the placement's repair. repair_design in the
  functional round saw 9 slew and 11 capacitance misses and mended them; what
  is left appeared after the reroute and the 114 antenna diodes, which its
  session does not see.
* ``lvs``: the top takes the partition's layout as clean only when the
  partition is signed off; its FAIL (setup) leaves the macro unproved.
* ``levels``: the partition's FAIL.

Project reports
---------------

All on the final databases of this pass, with sign-off's parasitics (max RC
at slow, min at fast) where the reports read them.

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - ``make scan-func-proof``
     - PASS at both levels: 12 and 60 scan inputs reach none of 8,126 and
       37,236 state elements (2 and 14 SRAMs) or an output; 16 s and 48 s
   * - ``make scan-shift``
     - PASS: 12 chains (7,787 flops) and 60 chains (35,738 flops); 508 s
   * - ``make xprop``
     - PASS
   * - ``make check-floorplan``
     - all targets met (the rebuilt top's placement has no cell in a macro
       keep-out; the second pass's 0.24 um intruder is gone)
   * - ``make clock-report``
     - core+ctl 4.167 to 4.715 ns, skew 0.548 ns: MISS on the 4.3 ns floor.
       The 293 ctl sinks behind ``u_registers``' gated tap read 4.167 to
       4.259 ns, where the trunk stage had the ctl gated tree at 4.671 to
       4.750 ns on placement estimates; core sinks 4.300 to 4.715 ns; grp
       1.421 to 1.565 ns (skew 0.144)
   * - ``make gray-report``
     - slow: FAIL, bit 6 of write pointer 0 at 1.791 to 2.331 ns, spread
       1.456 to 1.995 ns in the four partitions; every first stage met.
       fast: PASS (worst bit 0.801 ns, spread 0.661 ns)
   * - ``make flat-timing``
     - func slow: setup -0.692 ns (183 endpoints), hold +0.164; func fast:
       setup +1.957, hold -0.002 ns (1 endpoint); shift slow: hold -1.453 ns
       (89); shift fast: hold -0.481 ns (105)
   * - ``make ir-split``
     - partition 0.802 mV (0.067%) on VDD and 0.862 mV (0.072%) on VSS
       at 25.11 mW of workload activity, met; the top not figured, since the
       split needs the top's sign-off report (IR SPLIT FAIL on that input)

The Gray miss has a new cause. The functional round's port step buffered
the chain end at ``scan_out[11]`` with ``insert_buffer -net``, which moves
every load of the net behind the new buffer: the first stage
``g_write_sync[0].u_write_sync/first_stage[6]`` now hangs on
``eco_port_scan_out_11`` at the die edge (1508.6, 7.6 um), 760 um from it.
The pointer isolation step ran after the port step and skipped the net,
since it carries a port. An output port needs a buffer that drives the port
alone.

The flat shift hold misses are the demod inputs into the partitions'
ingest pin flops (``u_group3/g_ingest[1].u_ingest/pin_data[4]``, -1.453 ns):
the top's shift constraints give those inputs 0 ns against the scan clock's
mean arrival at the top (4.58 ns), while the pin flops, clocked through the
partition's grp root, sit at 7.22 ns. Sign-off at the top times the
partition by its view, whose hold arcs on those pins refer to ``grp_clk``,
which the top holds low in shift, so neither its check nor the top's ECO saw
them. The func setup gap between the flat run (-0.564 ns on core registers)
and the top's sign-off with the views (+0.072 ns) is not traced yet.


Views
-----

The partition's views were written from the functional round's database for
the top's ECO, and again after the setup round for sign-off and the reports.
The two sets differ by under 1 ps in their arcs (area by 0.75 um2); the LEF
is the same file.

Build state
-----------

The partition's shift and functional rounds ran before three edits to the
files that stamp the ECO: the rules moved from flow/flow.mk to flow/eco.mk,
the top's antenna rounds were set, and a hook that no level used was dropped
from eco.tcl. None of them changes what the partition's rounds do, so their
stamp was taken as current rather than running the rounds again. A clean
checkout runs every stage afresh.
