Sixth pass: the top's setup and clock floor, mended by ECO
===========================================================

The fifth pass (record ``fifth_pass``) left the partition signed off and the
top at SIGNOFF FAIL on one check, ``slack``: setup at the slow corner missed
by 0.409 ns over 41 endpoints behind the resequencer's ``decide_seq``
registers. The clock report also read the earliest core sinks at 4.253 ns,
under the 4.3 ns floor. This pass changed only the top's functional and last
ECO rounds and ran them again from the fifth pass's shift-round database, so
the top's placement, clock tree and routing are the fifth pass's, and so are
the partition and its views. The RTL is unchanged (047e45b). Each run used
10 threads.

Setup behind ``decide_seq`` (second attempt)
--------------------------------------------

The first attempt (fifth pass) put a ``sg13g2_buf_8`` by every register on a
failing path whose loads stood over 300 um away. It took four ``decide_seq``
bits off the list and left ``decide_seq[8]``, whose loads stand nearer. On
sign-off's parasitics its worst path ran through single-strength gates that
drive long wires in the logic band::

       Cap      Slew     Delay      Time   Description
   138.7989    0.7188    0.8652    5.7594 v u_reseq/decide_seq[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    60.9165    1.1158    1.0729    9.3965 v u_reseq/_3728_/Y (sg13g2_nand4_1)
    89.0524    1.4273    1.6145   11.0110 ^ u_reseq/_4400_/Y (sg13g2_o21ai_1)
    88.6133    1.3509    1.2176   12.7600 ^ u_reseq/_5631_/Y (sg13g2_o21ai_1)
                                       -0.4088   slack (VIOLATED)

Three stages take 3.9 ns of the path, and the D-pin slew of 1.35 ns costs
0.62 ns of setup time. These cells come in no larger size, and the last
round's own buffering failed on each of them (RSZ-0075). The functional
round now gives every output pin on a path under the margin whose slew
exceeds 0.6 ns a ``sg13g2_buf_8`` by the pin, which takes the loads and so
drives the wire (``weak_drivers`` in ``eco.tcl``, ``ECO_WEAK_DRIVERS``). The
round's hold repair at the fast corner runs after it. A trial on the fifth
pass's final database, with the buffers in and their new nets unannotated,
read the 89 endpoints under 0.1 ns at +0.064 ns or better.

Clock floor
-----------

The trunk is padded at the tree stage against placement estimates. On
sign-off's parasitics of the routed top the partitions' ``core_clk`` pins
stood at 2.526 to 2.656 ns (2.704 to 2.709 ns at the tree stage), and the
earliest core sinks inside ``u_group3`` at 4.253 ns. The functional round now
pads ``core_clk`` ahead of the root mux with ``sg13g2_buf_4`` until the
earliest core sink is 4.35 ns behind the pin. A partition sink counts as its
pin's arrival plus the ``min_clock_tree_path`` of ``core_clk`` in the slow
view (1.713 ns). The pads sit in front of the mux, so shift mode does not see
them, and every core and ctl sink moves by the same amount. The port budgets
count from the clock's mean arrival, so no path changes. The round read the
sinks at 4.183 to 4.752 ns and added two pads, to 4.422 to 4.991 ns.

First run (6a)
--------------

The functional round gave 62 drivers a buffer, added the two core pads and no
ctl pad, and rerouted 3,496 nets with two antenna rounds (119 and 7 diodes).
The last round started at -0.195 ns, at the stream outputs rather than the
resequencer, and sized 22 cells. It took 101 minutes for both rounds.
Sign-off read the ``decide_seq`` paths met, and three new misses:

``slack``
   Setup -0.019 ns at ``u_group3/cfg_read_valid`` to
   ``u_config_bridge/read_data[19]``, through four ``sg13g2_buf_2`` on 160 to
   330 fF. The path stood at +0.046 ns in the fifth pass, above the weak
   drivers' 0.1 ns margin in the functional round, and the rerouting took it
   under.

``clocks``
   Port skew in shift 1.290 ns against 1.2 ns, at the ctl port registers
   (``u_registers/access_word[2]`` at 3.7 ns, scan clock mean 4.99 ns). In
   shift the ctl root takes ``scan_clk`` behind the divider, so the ctl pads
   after the ctl root, which the fifth pass added (three), also carry the ctl
   sinks in shift. With the core pads ahead of them, the ctl tree in func
   needed none.

``electrical``
   622.7 fF at ``place11707/X`` against 600 fF, a ``sg13g2_buf_2`` on config
   write data across two partitions. Sign-off counts antenna diodes as
   capacitance. The functional round's antenna rounds add diodes after its
   own repair, and the last round's repair takes the diodes off their nets
   (fifth pass, fanout), so neither saw them.

The clock report read 4.502 to 5.068 ns (skew 0.565 ns) and met the window,
flat timing passed at every mode and corner (func setup +0.046 ns slow, hold
+0.008 ns fast), and the Gray-bus report and IR split read as in the fifth
pass.

Second run (6b)
---------------

For the second run the ctl pads come ahead of the core pads, the weak
drivers count every path up to 0.5 ns of slack (``ECO_WEAK_MARGIN``), and the
last round, once the diodes are back on their nets, replaces each buffer or
inverter still over its capacitance limit by the next size. A trial of that
step on the 6a database changed ``place11707`` to a ``sg13g2_buf_4`` and
left no pin over. The functional round added three ctl pads (4.192 to
4.470 ns), then the two core pads, and gave 96 drivers a buffer.
Its hold repair at the fast corner added 13 buffers and stopped at -0.272 ns
at ``u_registers/s_axil_rdata[30]``, a ctl register, where a session with
both corners loaded reads hold that one corner a session does not find
(fifth pass). The round rerouted 3,906 nets with three antenna rounds (178,
10 and 2 nets' diodes) and took 91 minutes.

The last round then read -2.16 ns at the slow corner on the finished wires.
A ``sg13g2_buf_4`` in the buffer's writer, ``u_buffer/u_writer/place12311``,
drove 1.507 pF with fanout 1, so the next buffer took 4.508 ns, on the path
from ``u_buffer/gen_input[0].u_input/read_pointer`` to
``u_buffer/u_writer/write_data[14]``. That is several millimetres of wire on
one net, routed in the functional round. The last round resized 8 drivers
for capacitance with their diodes (one, the register
``u_buffer/gen_input[1].u_input/entries[35]``, is no buffer and was left),
sized 73 cells on the failing paths and read +0.015 ns, and rerouted 161 nets.

Sign-off read 29 checks passed, setup and clocks among them, and a new
``electrical`` miss. Slew
exceeds the 2.507 ns limit at 14 pins at the slow corner (8 at typical, 5 at
fast), worst ``partition_antenna_70/A`` at 4.353 ns and
``u_config_bridge/_144_/B2`` at 3.983 ns, all on nets of the config bridge
and of the buffer's writer, the region of the 1.507 pF net above. One repair
buffer of the last round, ``wire17072`` (a ``sg13g2_buf_1``), drives
356.9 fF against 300 fF. Its net is new in that round, so the round's own
session read it without parasitics. The nets behind these pins join points
1.6 to 2.6 mm apart along the band: config read and write data between
``u_group0`` and ``u_group1`` and the config bridge, and the writer's data
buffers towards the banks. Why the functional round routed some of them so
long (1.507 pF on a net of fanout 1) has not been traced.

Results
-------

Sign-off is ``signoff run signoff/dsmac.toml --record`` (signoff 1.6d), the
project's reports ``make flat-timing``, ``make clock-report`` and ``make
gray-report`` on the same databases. Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass, register drivers
     - 6a
     - 6b
   * - func setup
     - -0.409 / +1.675 / +2.420
     - -0.019 / +1.692 / +2.419
     - +0.070 / +1.653 / +2.425
   * - func hold
     - +0.291 / +0.157 / +0.010
     - +0.284 / +0.142 / +0.008
     - +0.285 / +0.155 / +0.015
   * - shift setup
     - +18.322 / +20.441 / +21.638
     - +18.624 / +20.553 / +21.606
     - +18.809 / +20.635 / +21.639
   * - shift hold
     - +0.233 / +0.124 / +0.061
     - +0.233 / +0.124 / +0.061
     - +0.219 / +0.116 / +0.056
   * - core and ctl sinks (clock report)
     - 4.253 to 4.815, miss
     - 4.502 to 5.068, met
     - 4.460 to 5.049, met
   * - shift port skew (limit 1.2)
     - pass
     - 1.290, fail
     - pass
   * - electrical
     - pass (stale pending row)
     - 622.7 fF at a buffer, fail
     - slew 4.353 ns, 356.9 fF, fail
   * - flat timing, every mode and corner
     - func setup -0.409 at slow
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF FAIL

The Gray-bus report reads as in the fifth pass (worst bit 0.472 ns, spread
0.150 ns at slow), since every pointer bus stays inside a partition. In 6b
the IR split reads 0.154% (VDD) and 0.141% (VSS) together, the top's
mutants 26 of 30 and 19 of 20, and its coverage 97.83% of lines and 96.28%
of branches, as in the fifth pass. The scan shift simulation, the floorplan
check and both scan proofs pass on the 6b databases.

Left open
---------

The top's setup and its clock window are met, after three attempts on setup
(register drivers, weak drivers to 0.1 ns, weak drivers to 0.5 ns with the
ctl pads first). The new slew and capacitance misses have had no attempt of
their own. The 6b rounds took 91 and 53 minutes on 10 threads, so the next
attempt (a slew and capacitance repair on the finished wires with new nets
estimated, and the reason for the long wires of the functional round) did
not fit in this pass. The partition was not run again. Its fifth-pass
sign-off ran before the errors run gained its byte-3 case, which the top's
sign-offs of this pass ran.
