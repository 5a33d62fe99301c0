Fifth pass: a strip of rows for the top's north ports, the scan_clk line, shift views
=====================================================================================

The fourth pass (record ``fourth_pass``) left the partition signed off and
the top with one open check, ``electrical``: 180 ports wired straight to
partition pins with no buffer of the top's own, and the slew at two SRAM
data inputs. Its flat timing in shift missed hold on the demod inputs. This
pass changed the top's floorplan, placement, clock tree and ECO for those
causes, and rebuilt both levels from synthesis. The RTL is unchanged
(047e45b).

Causes and changes
------------------

180 ports with no buffer (``port_buffers``)
   The partitions filled the north edge, so no row stood between the
   north ports and the partition pins under them, and buffers added later
   were legalized up to 1,327 um away. The top's floorplan now keeps a strip
   of four rows (25.12 um, the keep-out plus four row heights) between the
   die's north edge and the partitions; the band below them is 286.3 um.
   ``top_port_buffers.tcl``, run after global placement, moves the buffer of
   each north port that feeds only partition pins into the highest row under
   the port. ``partition_ports.tcl`` checks before global routing that each
   such port has its buffer and that the buffer stands by the port; it fails
   on the fourth pass's database with exactly the 180 ports (record
   ``own_checks``).

Flat shift hold on the demod inputs
   In shift the top carried ``scan_clk`` to the four partitions'
   ``scan_clk`` pins as a plain net with repair buffers, so the grp roots
   inside arrived late and early by turns. ``top_trunk.tcl`` now builds a
   line of repeaters along the strip (``add_repeater_run``, cells
   ``scan_line_*`` kept dont_touch), removes the placement's buffers on that
   net, and pads each partition's pin with delay cells against a probe clock
   until the four pins stand within a few picoseconds of each other.

No shift arcs in the partition views
   The views carried only the functional constraints, in which the grp
   registers hang on the grp root. ``write_views.tcl`` writes a second set
   (``dsmac_group_shift_{slow,typ,fast}.lib``) from the partition's shift
   constraints, one corner a session, and the top's shift ECO round reads
   it. The hand-off ships both sets.

Slew at ``A_DIN[27]`` and ``[29]``
   The last round's ``repair_design`` counted the antenna diodes on the
   nets as fanout and put a ``sg13g2_buf_1`` on 840 um of wire. The last
   round now disconnects the diodes around ``repair_design`` and connects
   each again to the net of its nearest load (``eco_setup.tcl``).

Unit benches
   ``make unit`` runs the four unit benches, and CI runs them as a part of
   its own. Each was seen to fail on a planted fault (record ``own_checks``).

A first build, cut off
----------------------

The first build of this pass ran the top from synthesis on the fourth
pass's partition views, through detailed routing, and was cut off in its
shift ECO round when the build machine was replaced; its build folder was
lost with it. What its logs showed at the time: placement with the 180
port buffers moved under their ports (WNS -0.100 ns after placement, one
endpoint), the trunk at the partition pins at 2.773 to 2.777 ns, the scan
line of 6,246 um with 24 repeaters and its pins at 2.738 to 2.813 ns after
padding, global routing with no overflow and 224 port buffers at most
24.2 um from port or pin, and detailed routing to 0 violations in 36
minutes on 14 threads. None of its figures stands in the tables below.

Second build: partition
-----------------------

Both levels ran again from synthesis on a new machine, from commit d2b736b
(``make group-final FLOW_THREADS=14``). The partition's scripts are those
of the fourth pass; only the thread count of its flow changed (14, where
the fourth pass routed on 8), and detailed routing is not the same on
another thread count, so its result is a new layout.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.5 min
     -
   * - floorplan, global placement, resizing
     - 1.3, 6.7, 2.7 min
     -
   * - clock tree
     - 3.3 min
     -
   * - global route
     - 7.3 min
     - no overflow; setup repair of 26 endpoints, 37 hold endpoints
   * - detailed route
     - 38.3 min (27 min in the router)
     - 0 violations; 4 antenna violations mended with 5 diodes
   * - ECO, shift round (hold, both corners)
     - 28 min
     - 349 hold endpoints, 14 buffers; the session read -0.489 ns at
       ``u_buffer_writer/held_word[33]`` SCD with both corners loaded
   * - ECO, functional round
     - 43 min
     - 58 cells sized for setup (+0.063 ns), 103 hold buffers, 1,557 nets
       routed again, 39 diodes
   * - ECO, last round (sizing only), finishing and GDS
     - 29 + 5 min
     - 12 cells sized (+0.053 ns, 2 endpoints under the 0.1 ns margin),
       20 hold buffers, 69 nets routed again, 2 diodes

Partition sign-off (``signoff run signoff/dsmac_group.toml -j 5 --record``,
signoff 1.6d, 86 minutes, beside the top's ECO):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.046 / +0.928 / +1.318
     - +0.294 / +0.174 / +0.030
   * - shift
     - +16.768 / +17.849 / +18.436
     - +0.141 / +0.104 / +0.021

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 966 s
   PASS  slack        36 of 36 items passed, 967 s
   PASS  drc          3 of 3 items passed, 4958 s
   PASS  mutants      2 of 2 items passed, 5082 s
   SIGNOFF PASS dsmac_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes, among them DRC with the extra rules, LVS, antenna,
electrical, crossings, equivalence, gate simulation, IR (0.068% on VDD and
0.071% on VSS, 0.857 mV, at 25.15 mW), mutants (28 of 30 and 17 of 20
against bars of 85% and 70%), coverage (99.70% of lines, 99.07% of
branches) and the die goal (1,944,420 um2). The worst setup slack at slow
is 11 ps below the fourth pass's and the fast hold slack in shift 42 ps
below it: the last round's reading (+0.053 ns) was 7 ps above sign-off's.

Second build: top
-----------------

The top ran from synthesis on the new partition while the partition's ECO
went on: its floorplan and placement on views written from the partition's
clock-tree database (the same abstract, whose timing has ideal clocks), its
clock tree and routing on views from the partition's routed database with
its own extraction a corner (``route_views``, a one-off script outside the
repository), and its three ECO rounds on the final views that ``make
group-views`` wrote from the partition's final database. The abstract was
the same file at all three steps (compared byte for byte), so the top's
floorplan stands on the final abstract.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan
     - 0.5 min
     - die 6225.60 x 1784.16 um as before, band 286.3 um under a strip of
       four rows; 16,306 cells from synthesis, 14,336 without buffers
   * - placement
     - 9.4 min on 4 threads
     - 180 port buffers moved under their ports (the four grp clock ports
       stay straight on their partition pins); WNS -0.047 ns, one
       endpoint, on the clock-tree views
   * - clock tree
     - 4.8 min
     - trunk at the partition pins 2.704 to 2.709 ns with one delay cell
       at the root; scan line of 6,246 um with 24 repeaters, its four pins
       at 1.225, 1.770, 2.316 and 2.792 ns before padding and at 2.811,
       2.744, 2.795 and 2.736 ns after 5, 3, 3 and 0 delay cells; core
       sinks 4.527 to 4.789 ns (flow's reading, slow)
   * - global route
     - 16.2 min
     - no overflow; 215 port buffers in front of partition pins, the north
       ones at most 24.2 um from port or pin; 1,169 partition diodes;
       setup -0.299 ns and hold -0.352 ns left at ``u_registers``
       (ctl, both corners loaded)
   * - detailed route
     - 77.9 min on 8 threads, 42.6 of them in the router
     - 0 violations; antenna rounds of 39 and 3 diodes
   * - ECO, shift round
     - 26 min
     - 444 hold endpoints, 343 buffers, hold +0.100 ns in the session
   * - ECO, functional round
     - 39 min
     - 8 outputs split, three ctl pads (earliest ctl sink 4.192 to 4.470
       ns), 207 SRAM inputs given a driver, 12 clock buffers split,
       ``repair_design`` 25 buffers, 53 cells sized and 29 pin swaps for
       setup (+0.036 ns in the session), 211 hold buffers, 2,694 nets
       routed again, antenna rounds of 73 and 3 diodes
   * - ECO, last round (slow corner alone), finishing and GDS
     - 46 + 7 min
     - 1,358 diodes off their nets around ``repair_design`` (5 cells
       resized, 2 buffers); setup read -0.740 ns over 243 endpoints and
       69 cells sized left -0.740 ns over 160; 131 nets routed again;
       antenna rounds of 14 and 2 diodes

Top sign-off (``signoff run signoff/dsmac.toml -j 10 --record``, 35
minutes, with the partition's PASS above in place and the fourth pass's
``electrical`` row still in ``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - -0.731 / +1.688 / +2.389
     - +0.287 / +0.155 / +0.012
   * - shift
     - +18.496 / +20.561 / +21.662
     - +0.246 / +0.131 / +0.065

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 220 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place11710/X 620.4 fF (at most 600) [open: ...]
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place11710/X 620.4 fF (at most 600) [open: ...]
   FAIL  slack        35 of 36 items passed, 225 s
           fail setup/func/slow_1p08V_125C: -0.73101 ns (at least 0), u_reseq/decide_seq[9]$_DFFE_PP_/Q to
           u_reseq/g_state[2].state_entry[19]$_DFFE_PN0P_/D; 125 of 10155 endpoints miss, by 35.66 ns in all
   PASS  drc          3 of 3 items passed, 2090 s
   SIGNOFF FAIL dsmac (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, faults, record

What the fifth pass fixed: ``port_buffers`` passes (every north port has
its buffer in the strip), and the slew at the SRAM data inputs passes. The
other checks pass as well, among them DRC with the main rules, LVS,
``levels`` (on the partition's PASS), antenna, grid, IR (0.087% on VDD and
0.069% on VSS at 118.9 mW), crossings, equivalence, gate simulation,
mutants (26 of 30 and 19 of 20), coverage (97.83% of lines, 96.28% of
branches) and the die goal.

What it broke or left:

Setup at slow, -0.731 ns over 125 endpoints
   Every failing endpoint's worst path starts at ``u_reseq/decide_seq[9]``
   (124) or ``decide_seq[7]`` (1), and ends at the context table
   (``g_state[*].state_entry``, 112), ``decide_entry_q`` (5),
   ``walk_entry`` (7) or a clock gate's enable (1). Placement put the
   ``decide_seq`` registers at x = 2,500 to 3,140 um, next to the lookup
   registers that feed them with 7.3 ns to spare, and the context logic
   that they feed in the same cycle at x = 1,790 to 2,440 um.
   ``decide_seq[9]``, a ``sg13g2_sdfrbpq_1`` at x = 3,137 um, drives
   0.271 pF at 1.40 ns of slew (1.30 ns from clock to output), and the
   cone's ``o21ai_1`` and ``nand4_1``, which the library has in no larger
   size, drive 60 to 90 fF each. The path met at placement (+0.198 ns for
   core register paths on the flow's estimate). The functional ECO round
   read +0.036 ns here after sizing 53 cells and swapping 29 pins, on nets
   that its own session held partly without parasitics; the last round
   read -0.740 ns on the routed wires, and could neither buffer
   (RSZ-0075, ``makeBufferedNet failed``, on every driver of the path) nor
   size its way out. A session of our own on sign-off's parasitics, with
   the two launching registers sized up to ``sg13g2_sdfrbpq_2``, read
   -0.661 ns. The worst path from ``decide_seq[8]`` reads -0.395 ns.

Capacitance 620.4 fF at ``place11710/X``
   A placement ``sg13g2_buf_2`` drives ``config_write_data[25]`` about
   1.9 mm to the pins of ``u_group0`` and ``u_group1``. The last round's
   ``repair_design`` (with a 10% capacitance margin) left it, and its
   session's list of capacitance violators before the repair did not name
   it; why is not traced. The ``electrical`` row in ``signoff/pending``
   named the fourth pass's misses when the run started; it names this one
   now.

The project's reports
---------------------

All on the second build's final databases (the top before any further
ECO), with sign-off's parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - report
     - fourth pass
     - fifth pass
   * - Gray buses (``make gray-report``)
     - PASS, worst bit 0.471 ns, spread 0.148 ns (slow)
     - PASS: worst bit 0.472 ns and spread 0.150 ns at slow, 0.195 and
       0.061 ns at fast, 26 other synchronizers, no problem
   * - clock windows (``make clock-report``)
     - PASS, 4.305 to 4.731 ns, skew 0.426 ns
     - MISS: core and ctl 4.204 to 4.768 ns, skew 0.563 ns; the earliest
       sinks are inside ``u_group3`` and ``u_group2`` (4.204 and 4.229
       ns) against the floor of 4.3 ns. grp 1.425 to 1.568 ns, skew 0.143
       ns; port registers within 0.178 ns of their mean
   * - flat timing, func (``make flat-timing``)
     - PASS
     - FAIL at slow: setup -0.731 ns over 125 endpoints (the paths above),
       hold +0.287 ns; PASS at fast: setup +2.248 ns, hold +0.012 ns
   * - flat timing, shift
     - hold -0.498 ns (42), fast -0.237 ns (34)
     - PASS: hold +0.246 ns (slow) and +0.065 ns (fast), setup +18.090 and
       +21.465 ns
   * - scan shift, four-state reset, floorplan and scan targets
     - PASS
     - PASS (60 chains, 35,738 flops; 3,096 samples; all targets met)
   * - scan inputs in func, synchronizer stages in shift (proofs)
     - PASS at both levels
     - PASS at both levels
   * - IR split (``make ir-split``)
     - partition 0.067% / 0.072%, top 0.082% / 0.079%
     - PASS: partition 0.068% / 0.071%, top 0.087% / 0.069%, sum 0.154% /
       0.141% (VDD / VSS)

The flat shift hold is met for the first time: the scan line brings the
four partitions' ``scan_clk`` pins within 0.08 ns of each other, and the
shift ECO round timed the partitions by their shift views.

The clock floor is missed because the trunk now stands at 2.704 to
2.709 ns at the partition pins (one delay cell at the root, where the
fourth pass had two and 2.778 ns), inside its own window of 2.6 to 2.9 ns,
while the rebuilt partition's earliest core sinks stand about 1.5 ns behind
its pin. ``top_trunk.tcl`` pads to the trunk's window alone; the floor
needs it to pad to 4.3 ns less the partition's earliest sink, which the
views carry as the ``min_clock_tree_path`` of ``core_clk``.

First attempt on the setup miss: a driver for registers with far loads
------------------------------------------------------------------------

``eco_setup.tcl`` gained a step for the top's last round
(``ECO_REGISTER_DRIVERS``, set by ``flow/eco.mk``): after the setup repair,
each register that starts a path under the setup margin (up to 20 paths to
an endpoint, so that the next launch behind the worst counts too) and has a
load more than 300 um away gets a ``sg13g2_buf_8`` by its output, which
takes every load but the scan chain's next flop. ``insert_buffer`` places
it, where ``repair_timing``'s own buffering had failed. A session of our own
on the first build's final database, with sign-off's parasitics, chose
``decide_seq[9]``, ``[5]``, ``[6]``, ``[7]`` and ``[2]``; the round itself,
after its sizing, chose ``[9]``, ``[5]``, ``[6]`` and ``[2]``.

The last round ran again from the same functional round
(``make top-final`` with the earlier stages held, 52 minutes with finishing):
69 cells sized as before, 4 drivers, 138 nets routed again, antenna rounds
of 5 and 2 diodes, 0 router violations.

Top sign-off of that database (``signoff run signoff/dsmac.toml -j 10
--record``; the record in ``runs/signoff.csv`` is this run's):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - -0.409 / +1.675 / +2.420
     - +0.291 / +0.157 / +0.010
   * - shift
     - +18.322 / +20.441 / +21.638
     - +0.233 / +0.124 / +0.061

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 222 s
           fail pending/*: nothing fails under the pending row dsmac:electrical:*: remove the row
   FAIL  slack        35 of 36 items passed, 231 s
           fail setup/func/slow_1p08V_125C: -0.40881 ns (at least 0), u_reseq/decide_seq[8]$_DFFE_PP_/Q to
           u_reseq/g_state[2].state_entry[19]$_DFFE_PN0P_/D; 41 of 10146 endpoints miss, by 6.676 ns in all

The miss fell from -0.731 ns over 125 endpoints to -0.409 ns over 41, and
its worst path now starts at ``decide_seq[8]``, whose own paths read
-0.395 ns before (its loads stand within 300 um, so the step left it). Every
electrical item passes in this run, the capacitance at ``place11710/X``
among them (the largest capacitance against its limit is now 285.8 fF
against 300 fF, at a flop); why that net's capacitance changed between
the two runs of the round was not traced. The pending row was therefore stale,
which sign-off counts as a failure of ``electrical``, and it has been taken
out of ``signoff/pending`` after the run.

The other checks of this run pass as in the first: DRC with the main rules
(2,892 s), LVS, ``levels``, antenna, grid, IR (0.087% on VDD and 0.069% on
VSS at 118.9 mW), crossings, equivalence, gate simulation, mutants (26 of
30, 19 of 20) and coverage (97.83%, 96.28%).

The project's reports on this database: flat timing in func misses at slow
as sign-off does (setup -0.409 ns over 41 endpoints, hold +0.291 ns) and
passes at fast (setup +2.277 ns, hold +0.010 ns); flat shift passes (hold
+0.233 and +0.061 ns); the Gray buses read as before (worst bit 0.472 ns,
spread 0.150 ns at slow); the clock report still misses its floor (core
and ctl 4.253 to 4.815 ns, the earliest sinks inside ``u_group3``); scan
shift, the floorplan and scan targets and both scan proofs pass; the IR
split passes with the same figures as on the first build (partition
0.068% / 0.071%, top 0.087% / 0.069%, sum 0.154% / 0.141%).

What was not run
----------------

A ``make signoff`` from a clean checkout; ``make handoff`` on these
databases; the typical corner in the project's reports; ``signoff run
--release``. A second attempt on the setup miss (placing the
``decide_seq`` registers by their loads, or a driver for
``decide_seq[8]``'s nearer loads) and padding the trunk to the clock
floor are the next steps.
