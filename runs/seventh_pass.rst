Seventh pass: the top's slew and capacitance, mended on the finished wires
==========================================================================

The sixth pass (record ``sixth_pass``, run 6b) left the top at SIGNOFF FAIL
on ``electrical`` alone: slew over the kit's 2.507 ns at 14 pins at the slow
corner (worst ``partition_antenna_70/A`` at 4.353 ns) and 356.9 fF on
``wire17072/X``, a ``sg13g2_buf_1`` that the last ECO round had added,
against 300 fF. This pass traced the cause and added an ECO round of its
own. Every run of this pass started from the 6b database after its last
round (``eco/5_route_setup.odb``), so the top's placement, tree, routing and
first three ECO rounds are the fifth and sixth passes', and so are the
partition and its views. The RTL is unchanged (047e45b).

Cause
-----

The nets behind the 14 pins join points 1.0 to 1.9 mm apart along the logic
band, but their wires were 4.7 to 7.7 mm long. A walk over every routed net
of the 6b database (wire length against the half-perimeter of its pins)
found 21 nets with more than twice their pins' span and over 500 um of
detour; the shift round's database had none, and the 6a database none
either. ``u_buffer/u_writer/net12378``, for one, a two-pin net from a
``sg13g2_buf_4`` at x 1200 um to its load at x 2819 um, ran west along the
band to the die edge, up the 10 um gap beside ``u_group0``, east along the
north strip above the partitions, and down the channel between ``u_group1``
and ``u_group2``: 7,684 um, 0.894 pF at sign-off, and 3.45 ns of slew at
its load. In the shift round's database the same net was 1,751 um long.

The functional round of 6b gave 96 weak drivers a buffer, moved the cells
around them and routed 3,906 nets again. A count of the horizontal wires
that cross each 7.2 um column of the band (y 195 to 481 um; 681 tracks a
layer) reads Metal3 full, 629 to 706 crossings, from x 2360 to 2630 um,
above the reorder window's SRAM and the gap in the SRAM row, with Metal5 at
476 to 575. The incremental global route there sent the nets that did not
fit around the partitions. A trial that destroyed the 21 wires on the 6b
database and routed them again globally, with the project's layer
adjustments and without, gave each the same detour (guides up to y 1784 um
and x 3153 um), so rerouting alone does not mend them. The capacitance miss
is the last round's own: repair_design put ``wire17072`` on a net whose
new half has no parasitics in that round's session (EST-0027), and the
``sg13g2_buf_1`` that it chose drives 1.5 mm of wire.

The electrical round
--------------------

A new last stage of the top's ECO (``eco_electrical.tcl``, run by the
``final.odb`` rule in ``flow/eco.mk``) reads sign-off's extraction of the
last round's result (``eco_extract.tcl``), so that every net carries its
wires, and at the slow corner:

- walks the routed wire of each net longer than ``ECO_REPEATER_SPAN`` whose
  load slew or driver capacitance is near its limit, from its driver to its
  farthest load, and puts a repeater on a row at most every
  ``ECO_REPEATER_SPAN`` um along that route, so that the new pieces follow
  the old path and none has to cross the full column;
- gives a driver still over its limit on a shorter net the next size of
  buffer or inverter (or a ``sg13g2_buf_8`` by a logic cell's pin);
- holds every unchanged cell in place, routes only the nets whose pins
  changed, and runs the top's antenna rounds, fill and supply connection as
  the other rounds do.

Runs
----

7a
   Every net with more than twice its pins' span and 1000 um of detour, and
   every net over its limits, got a ``sg13g2_buf_8`` every 1000 um: 111
   repeaters on 22 nets, 133 nets routed again, two antenna rounds (22 and
   1 diodes), 37 minutes on 8 threads. Sign-off passed ``electrical`` (worst
   slew ratio at the window SRAM's ``A_DIN[9]``, 0.480 of 0.595 ns; worst
   capacitance 278.4 fF at a register against 300 fF) and failed ``slack``:
   setup -0.237 ns at the slow corner over 70 endpoints, worst
   ``u_buffer/gen_input[0].u_input/read_pointer`` to
   ``u_buffer/u_writer/channel_discard[15]``. On that path
   ``u_buffer/u_writer/net12366`` (4,724 um, under its limits in 6b) took
   1.6 ns through its four new repeaters, 0.31 to 0.39 ns each: at the slow
   corner a repeater costs about what 1 mm of the band's wire costs behind a
   strong driver. Flat timing read the same setup miss (-0.237 ns,
   70 endpoints) and passed the other modes and corners; the Gray-bus,
   clock and IR split reports, the scan shift simulation, the floorplan
   check and both scan proofs passed.

7b
   Repeaters only where a load's slew exceeds 2.0 ns (80% of the limit) or
   the driver is over its capacitance limit, a ``sg13g2_buf_16`` at most
   every 2500 um: 28 repeaters on 17 nets, and ``wire17072`` from
   ``sg13g2_buf_1`` to ``sg13g2_buf_2``; 31 minutes on 8 threads. Sign-off
   read ``slack`` passed (its setup report +0.132 ns at slow) and one slew
   miss:
   2.804 ns at ``u_buffer/u_writer/place12383/A``. Its net,
   ``u_buffer/u_writer/net12382``, kept its 5,174 um wire, which read
   1.98 ns and 0.653 pF in 6b, just under the 2.0 ns bound; the new pieces
   routed beside it in the north strip took it to 0.942 pF. The run was
   stopped once ``slack`` and ``electrical`` had reported, since the next
   attempt was clear; it wrote no record line.

7c
   The bound is 1.5 ns (60%), which leaves room for that much coupling:
   31 repeaters on 20 nets (``net12366``, ``net12382`` and ``net12325``
   among the new ones, one repeater each), ``wire17072`` to
   ``sg13g2_buf_2``, 53 nets routed again, one antenna round (6 diodes),
   23 minutes on 10 threads, 27,151 cells held in place. Sign-off passed
   every check: SIGNOFF PASS, 30 checks.

Results
-------

Sign-off is ``signoff run signoff/dsmac.toml --record`` (signoff 1.6d) on
the 7c databases (flow at commit 96fd4c6), the project's reports ``make
flat-timing``, ``make clock-report``, ``make gray-report`` and ``make
ir-split`` on the same databases. Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - check
     - 6b (sixth pass)
     - 7a
     - 7c
   * - func setup
     - +0.070 / +1.653 / +2.425
     - -0.237 / +1.657 / +2.426
     - +0.132 / +1.657 / +2.426
   * - func hold
     - +0.285 / +0.155 / +0.015
     - +0.285 / +0.151 / +0.014
     - +0.285 / +0.151 / +0.014
   * - shift setup
     - +18.809 / +20.635 / +21.639
     - +18.806 / +20.635 / +21.639
     - +18.814 / +20.635 / +21.639
   * - shift hold
     - +0.219 / +0.116 / +0.056
     - +0.223 / +0.119 / +0.060
     - +0.223 / +0.119 / +0.059
   * - electrical, slow corner
     - slew 4.353 ns at 14 pins, 356.9 fF, fail
     - pass
     - pass: worst slew 0.480 of 0.595 ns at ``u_reseq/u_window/u_macro/A_DIN[9]``, worst capacitance 278.4 fF of 300 at ``u_buffer/u_writer/write_data[45]``
   * - flat timing, func slow
     - setup +0.046, hold +0.285
     - setup -0.237 (70 endpoints)
     - setup +0.046, hold +0.285
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

In 7c the other figures: mutants 26 of 30 and 19 of 20 (one mutant of each
draw proved equivalent), coverage 97.83% of lines and 96.28% of branches,
IR drop 0.086% (VDD) and 0.069% (VSS) at 118.9 mW, DRC and router
violations 0, 27,489 placed cells and 3,536,550 um of wire. The clock report
reads the core and ctl sinks at 4.461 to 5.048 ns (skew 0.587 ns), the grp
sinks at 1.425 to 1.568 ns and the port registers at most 0.192 ns from
their mean; the Gray-bus report reads every bus met (worst bit 0.472 ns,
spread 0.150 ns at slow; 0.195 and 0.061 ns at fast); the IR split 0.154%
(VDD) and 0.141% (VSS) together. Flat timing passes every mode and corner
(func fast setup +2.307, hold +0.014; shift setup +18.441 and +21.438, hold
+0.223 and +0.059). The scan shift simulation, the floorplan check and both
scan proofs pass.

What this does and does not show
--------------------------------

The top is signed off on a database whose placement and routing ran on
partition views written by hand (fifth pass), and whose ECO rounds ran
stage by stage from the fifth pass's shift round at three commits
(4331840 for the functional and last rounds, 96fd4c6 for the electrical
round). It is not yet the result of one ``make signoff`` from a clean
checkout. That build started in this pass from its own empty build folder,
with ``FLOW_THREADS=14`` as in the fifth pass: the partition's placement,
tree, routing and shift round repeat the fifth pass's logs line for line,
and its abstract and Liberty views came out identical to the fifth pass's.
A change to the top's ECO rules in ``flow/eco.mk`` then changed the stamp of
the partition's ECO, which hashed that file, so the partition's ECO rounds
ran again; the top's rules now sit in ``flow/eco_top.mk`` under the top's
own stamp. The build had not reached the top when this pass ended.

The cause, a column of the band where Metal3 is full, is still there: the
electrical round mends the nets that the router sends around it, it does
not give them back their short path. On those 20 nets the repeaters stand
on the north strip and in the band by the channels, so their wires stay 4.7
to 7.7 mm long. A floorplan that leaves more horizontal room over the
reorder window's SRAM and the gap in the SRAM row, or a functional round
that adds fewer cells there, would avoid them; neither was tried.
