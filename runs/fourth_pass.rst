Fourth pass: partition setup, views with the partition's tree, top ports
=========================================================================

The third pass (record ``third_pass``) left the partition one setup miss
from SIGNOFF PASS and the top with electrical, constraint and level misses.
This pass found why each ECO round read better slack than sign-off, found
that the partition views left out the partition's own clock tree, and gave
the top's functional round its own port buffers and ctl root pads. The RTL
is unchanged (047e45b).

Causes found
------------

The setup round's reading (+0.102 ns, where sign-off found -0.043 ns)
   A replay of the third pass's setup round on its input database, with
   ``report_parasitic_annotation`` after the repair, found 28 nets partly
   annotated after 14 pin swaps. A swapped pin keeps no parasitic node of the
   SPEF, so the timer saw a bare wire on it. With pin swaps and buffer
   removal left out, the same repair (23 cells sized up) left no net partly
   annotated by its moves and read +0.102 ns, and sign-off then found the
   partition's setup met (below). Estimating the changed nets behind the
   SPEF was tried first. With a placement estimate, repair stopped with
   EST-0104 (inconsistent parasitics state) at the partition and with
   GRT-0703 in the top's timing repair; with a global-route estimate, the
   top's first ``insert_buffer`` crashed the detailed placer (SIGFPE in
   ``Opendp::pointOffMacro``).
   New nets of a round (hold buffers, repair buffers) still have no
   parasitics in its session (EST-0027).

Partition views on ideal clocks
   ``write_views.tcl`` read ``placed.sdc``, which the flow writes before the
   clock tree and which carries no ``set_propagated_clock``. Every arc of the
   views therefore left out the partition's own tree: ``frm_valid`` had a
   clock-to-output of 1.385 ns at slow in the third pass's view and has
   3.284 ns now. The top's ECO and sign-off judged the partitions' outputs up
   to 2 ns early and their input hold short by as much. The hand-off Liberty
   check (``make check-lib-timing``, record ``own_checks``) found it, and the
   flat timing trace (record ``flat_constraints``) gives the same cause for
   the flat func setup gap. The view session now propagates the routed tree.

Gray bit 6 of write pointer 0 (spread up to 1.995 ns)
   The Gray buses are the partition's. Its functional round buffers the
   chain end at ``scan_out[11]`` with ``insert_buffer -net``, which moved the
   first stage of ``u_buffer_reader/g_write_sync[0]`` bit 6 behind the port
   buffer at the die edge. The last round now hands the first stage back to
   the pointer flop's net and puts the port buffer behind a
   ``sg13g2_buf_2`` by the flop.

The top's ports and ctl sinks
   The top's functional round now runs ``eco_top_ports.tcl`` first: output
   port buffers that drive only the port (8), and ``sg13g2_buf_16`` pads
   after the ctl clock's source until its earliest sink is 4.4 ns behind
   ``core_clk`` (three pads, 4.135 to 4.412 ns on the ECO's reading).
   ``insert_buffer`` refused the ctl root's load (RSZ-3017), so the pads are
   made in the database, with the trunk's dont_touch root buffer released
   while its input moves. A buffer by each port wired to partition pins was
   tried as well and dropped (below).

Changes
-------

* ``flow/scripts/eco_setup.tcl`` (last round at both levels): sizing only,
  no pin swap or buffer removal; unchanged cells locked around the
  legalization (33 cells moved at the partition, 106 in the third pass); the
  pointer bit handed back; at the top, the slow corner alone
  (``ECO_CORNERS``), buffering allowed, ``repair_design`` on the finished
  wires (``ECO_REPAIR_DESIGN``) and the top's own antenna rounds.
* ``flow/scripts/eco_top_ports.tcl``: the top's functional round hook.
* ``flow/eco.mk``: the top's ECO takes three rounds like the partition's.
* ``flow/scripts/write_views.tcl``: propagated clocks on a routed level.
* Hand-off (``flow/handoff.mk``), the shift-mode proof of the partition's
  synchronizer hold exception (``make scan-shift-proof``, record
  ``scan_func_proof``), and the flat check's library and reference register
  (record ``flat_constraints``).

Stages not run again
--------------------

The partition's shift and functional rounds are the third pass's (their
scripts are unchanged); only its last round ran again. The top's stages up
to detailed routing are the third pass's, built with the functional
constraints before commit f0b11ee and with the views on ideal clocks. Its
three ECO rounds ran again on the new views and read the current
constraints. A ``make`` from a clean checkout runs the top from synthesis.
While this pass ran, ``eco_setup.tcl`` and ``flow/eco.mk`` gained the top's
last-round options (corners, buffering, ``repair_design``, its antenna
rounds) after the partition's last round and the top's shift round had run.
None of them applies to those rounds, so their stamps were taken as current
rather than running the rounds again.

Partition
---------

Only the last round ran again, on the third pass's functional round
(``5_route_func.odb``, unchanged). It read -0.08 ns at slow on the extracted
wires (16 endpoints under the 0.1 ns margin), handed the first stage of bit 6
of write pointer 0 back to its flop, sized 23 cells up to +0.102 ns with no
net partly annotated, added 10 hold buffers, moved 33 cells (max 31.1 um) and
routed 76 nets again, then took one antenna round (2 diodes). Our own
extraction of the result read +0.09 ns at slow
(``u_bpi_decrypt/result_data[108]``) before sign-off ran.

Sign-off (``signoff run signoff/dsmac_group.toml -j 6 --record``, the
partition's setup row taken out of ``signoff/pending`` first):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.057 / +0.865 / +1.265
     - +0.297 / +0.180 / +0.098
   * - shift
     - +16.760 / +17.845 / +18.445
     - +0.298 / +0.180 / +0.063

.. code-block:: text

   PASS  slack        36 of 36 items passed, 521 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  mutants      2 of 2 items passed, 4286 s
   SIGNOFF PASS dsmac_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes, among them DRC with the extra rules, LVS, antenna,
electrical, IR (0.072%, 0.861 mV at 25.15 mW), mutants (26 of 30, 15 of 20),
coverage (99.70% of lines, 99.07% of branches) and the die goal (1,944,420
um2). A first sign-off run of the same database stopped on the stale pending
row alone (``nothing fails under the pending row``) and was restarted with
the row removed.

Nine mutants survived this run with the bars met. New bench traffic, added
after the run, catches four of them; the other five are explained in record
``mutant_survivors``. The run itself used the older case files.

Top
---

The top's three rounds ran on the third pass's routed top (``5_route.odb``)
with the new partition views. Shift round: 321 hold endpoints at the fast
corner, 162 hold buffers, 1,630 nets routed again. Functional round: 8
output ports split from their drivers' other loads, three ctl pads, a buffer
on ``scan_mode``, 187 SRAM inputs given drivers, 11 gated roots split,
``repair_design`` 26 buffers, 73 cells sized for setup, 4 hold buffers,
2,244 nets routed again, antenna rounds of 104 and 3 diodes.

Two attempts of this pass's functional round were stopped and are not in
the result. The first buffered the 181 ports wired to partition pins at
their pins; the partitions fill the north edge, so the detailed placer moved
those buffers into the band, up to 1,327 um away (total displacement
243,120 um, HPWL +15%), and the 176 demod ports were left without a buffer
of the top's own (the ``electrical`` row in ``signoff/pending``). The second
read the placement estimate behind the SPEF and stopped in timing repair
(GRT-0703).

The functional round's setup and hold repair ran with both corners loaded,
and there the generated ctl clock mixed them: it read -0.408 ns setup at
``u_registers/s_axil_rdata[28]`` and -0.159 ns hold at
``s_axil_rdata[31]``, where a session with one corner loaded read +0.356 ns
(slow) and +0.520 ns (fast) on the same database. The first try of the last
round, also with both corners, added 83 hold buffers on the ctl read paths
from that reading and was stopped. The last round now loads the slow corner
alone at the top: ``repair_design`` on the finished wires (11 buffers, 3
resized), setup with buffering allowed (6 cells sized), no hold repair, 38
nets routed again.

On one corner a session, the functional round's result read -0.17 ns at slow
(``u_config_bridge/read_data[19]``, ``scan_out[43]``: partition outputs
whose arcs now carry the partition's tree) and +0.084 ns hold at fast.

Top sign-off (``signoff run signoff/dsmac.toml -j 11 --record``), with the
partition's sign-off (PASS) in place and only the ``electrical`` row left in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.092 / +1.540 / +2.321
     - +0.290 / +0.154 / +0.087
   * - shift
     - +18.316 / +20.384 / +21.563
     - +0.290 / +0.154 / +0.087

.. code-block:: text

   PASS  slack        36 of 36 items passed, 226 s
           note: timed by the project's Liberty views as given, not flat: dsmac_group
   PASS  constrained  19 of 19 items passed, 570 s
   OPEN  electrical   12 of 19 items passed, 223 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_buffer/u_bank1/u_macro/A_DIN[29] 2.002 ns (at most 0.5952), ...
           fail port_buffers: 180 ports meet logic with no buffer or pad between: demod0_data[0], ...

``constrained`` now passes (the grp chains' scan inputs keep their setup
check in func). ``electrical`` has two misses. The 180 ports are the 176
demod inputs and the four group resets, left unbuffered for the floorplan
reason above. The two SRAM data inputs are new: the last round's
``repair_design`` counted the antenna diodes on ``write_data[27]`` and
``[29]`` as fanout and put a ``sg13g2_buf_1`` (``fanout17680``,
``fanout17681``) on 840 um of wire to bank 0's and bank 1's inputs, which
its session saw with no parasitics (EST-0027): 0.227 pF and 2.0 ns of slew
at slow. The pending row's reason named only the ports when the run
started; it names both now.

The other checks pass, among them DRC with the main rules (2,282 s), LVS,
``levels`` (on the partition's PASS), antenna, grid, IR (0.082% on VDD and
0.079% on VSS at 118.4 mW), crossings, equivalence, mutants (26 of 30, 17 of
20), coverage (97.83% of lines, 96.28% of branches) and the die goal
(11,107,466 um2 against 11,140,000).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2282 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dsmac (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The project's reports
---------------------

All on the fourth pass's final databases, with sign-off's parasitics of both
levels.

.. list-table::
   :header-rows: 1

   * - report
     - third pass
     - fourth pass
   * - Gray buses (``make gray-report``, record ``gray_report``)
     - FAIL at slow, spread up to 1.995 ns
     - PASS at both corners, spread at most 0.148 ns
   * - clock windows (``make clock-report``)
     - MISS, core and ctl from 4.167 ns
     - PASS, 4.305 to 4.731 ns, skew 0.426 ns
   * - flat timing, func (``make flat-timing``)
     - setup -0.692 ns (183), fast hold -0.002 ns
     - PASS: setup +0.071 / +2.146 ns, hold +0.290 / +0.087 ns
   * - flat timing, shift
     - hold -1.453 ns (89), fast -0.481 ns (105)
     - hold -0.498 ns (42), fast -0.237 ns (34)
   * - scan shift, four-state reset, floorplan and scan targets
     - PASS
     - PASS
   * - scan inputs in func, synchronizer stages in shift (proofs)
     - PASS (func only)
     - PASS at both levels
   * - IR split (``make ir-split``)
     - partition 0.067% / 0.072%, top not figured
     - PASS: partition 0.067% / 0.072%, top 0.082% / 0.079%, sum 0.149% / 0.151%
   * - hand-off view checks (``make handoff``)
     - LEF PASS, Liberty FAIL on every arc
     - PASS: 230 and 511 pins; 114 arcs a corner within 0.009 ns

The flat shift misses are on the demod inputs into the partitions' ingest
pin flops (``demod3_data[12]`` to ``u_group3/g_ingest[1].u_ingest/pin_data[4]``,
-0.498 ns) and a few scan paths of ``u_group3``. The flat check's fixes
(record ``flat_constraints``) and the views account for the change from the
third pass. What is left comes from ``scan_clk`` reaching the partitions'
pins as a plain net with repair buffers, so that their grp roots are late in
shift, which the views cannot show.

What was not run
----------------

A ``make`` from a clean checkout, and so the top's stages before the ECO on
the new views and constraints. The typical corner in the project's reports.
``signoff run --release``.
