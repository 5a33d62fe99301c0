Tenth pass: release 1.0.1 from one make call
============================================

Release 1.0 was built in four make calls, because ``make -j2 signoff`` stopped
after two seconds on a clean clone: the synthesis recipe hands the flow the
goals ``do-yosys-canonicalize do-yosys do-1_synth`` in one call, the job server
ran them side by side, and ``do-yosys`` found no canonical RTLIL. Every call
into the flow now runs its goals in order with ``-j1`` (e8295e5), so the
parallel make at our level runs whole stages side by side and each stage's
steps one after another. The same commit gives both abstracts their antenna
values and drops the top's blanket diodes (runs/abstract_antennas.rst).

How it ran
----------

We cloned e8295e5 into an empty folder, pointed its ``build`` at an empty
folder under /var/cache and ran, at 01:02:

.. code-block:: text

   make -j2 signoff release FLOW_THREADS=14 JOBS=8

With two jobs, make ran the top's synthesis beside the partition's flow, the
top's placement and route beside the partition's ECO rounds, and the
partition's sign-off beside the top's ECO rounds, as the ninth pass had done
by hand. Each flow call printed ``-j1 forced in submake``, and no stage
started ahead of its inputs.

At 03:52, with the partition's sign-off half done and the top in its first
functional ECO round, we stopped the make call to take the tests for the
surviving mutants (7ed8a44, runs/mutant_survivors.rst), so that the release's
sign-off judges them. Between e8295e5 and 7ed8a44 no input of a layout stage
changed: every content stamp in ``build/stamps`` but ``signoff_sources``
matched the pulled checkout. We restarted the same command at 03:52:49 on
7ed8a44. Make found every stage up to the top's shift ECO round done and went
on from there. The partition's sign-off ran again from its start, and the
top's functional ECO round too.

Partition
---------

.. list-table:: Stage ends (UTC), from the start at 01:02
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - synthesis
     - 01:06
     - 01:08
   * - placement
     - 01:20
     - 02:10
   * - clock tree
     - 01:24
     - 02:14
   * - global route
     - 01:30
     - 02:22
   * - detailed route
     - 02:00
     - 03:18
   * - abstract for the top
     - 02:02
     - 
   * - ECO rounds, finishing, views
     - 03:24 (2 h 22 min; ninth pass 2 h 23 min)
     - 06:11 (below)

Every count equals the ninth pass's: global route with 84 and 1 diodes, and
the abstract and the final views written at the same points. Sign-off
(03:53 to 04:55, on 8 jobs beside the top's ECO rounds) gave ``SIGNOFF PASS
dsmac_group: 28 passed``, with every slack, the power (25.1459 mW), the cell
area (1,002,924 um2) and the wire (2,591,033 um) equal to the ninth pass's.
The mutant check now reads 30 of 30 over all modules (29 before): mutant 17,
``scan_clk`` stuck at 0 at the partition's clock mux, hangs the new
``scan_clock`` run. Control logic stays at 17 of 20, the three survivors
being the two proved equivalent and the one that no port of the top reads.

Top
---

The top's synthesis ran beside the partition's placement. Its floorplan
waited for the partition's abstract (02:02), now with antenna values (228
pins, 118 with gate area on the routed database). Global route found 94 setup
and 102 hold endpoints (8 and 5 buffers; ninth pass 60 and 137, 7 and 8) and
3,953,815 um of wire (3,969,381). With no blanket diodes, its antenna repair
found 285 violations, 61 after jumpers, and placed 90 and then 2 diodes, where
the ninth pass placed 75 and 2 beside its 1,169 blanket ones. Detailed route
took 56 minutes and left 0 antenna violations.

The first ECO step (03:26) swapped the four partitions to the master of the
final abstract, whose pins and obstructions equalled the routed one's with the
antenna lines left out. The rounds then ran on the final views:

.. list-table:: Top ECO rounds
   :header-rows: 1

   * - Round
     - Tenth pass
     - Ninth pass
   * - shift
     - 253 hold buffers
     - 360
   * - functional
     - 203 SRAM inputs given a driver, 111 weak drivers given a buffer, 9
       clock buffers over fanout 8 split, 82 cells resized, 3 hold buffers;
       antenna rounds of 231, 5 and 3 diodes
     - 17 weak drivers; antenna rounds of 146, 18 and 1 diodes
   * - last setup round
     - 6 cells resized, 1 register driver; antenna rounds of 6 and 5 diodes
     - 4 cells resized, 4 diodes
   * - electrical
     - 6 nets over their limit: 9 repeaters on nets routed around the
       partitions, 1 driver resized, 2 buffers; 1 diode
     - 5 nets: 4 drivers resized, 1 buffer, no repeater

The top ends with 425 antenna diodes, against 1,466 in release 1.0. The
functional round's incremental route sent some nets round the partitions
again, which the electrical round mended with repeaters; the band's Metal3
column is measured on this build in runs/metal3_column.rst.

The top's finishing stopped at its GDS merge (06:06):

.. code-block:: text

   ERROR: RuntimeError: Duplicate MACRO name: dsmac_group (inside MACRO) (line=8, cell=, file=dsmac_group_final.lef) in Layout.read

The first ECO step had copied the final abstract into the ECO results folder
to read it as a library of its own, and the merge reads every LEF in that
folder. We moved the copy out, ran ``do-gds`` of the ECO variant and the
copies of the recipe by hand (26 s), and restarted ``make -j2 signoff
release`` at 06:12, which found the top's final database up to date. d0a9aca
reads the copy from a folder of its own and deletes it after reading; on a
copy of release 1.0's routed top it left no file behind and gave the same two
libraries. That commit has not been built end to end.

Sign-off
--------

``make -j2 signoff release`` ran the partition's sign-off (above) and its
release run (05:07 to 05:50, ``SIGNOFF PASS dsmac_group: 29 passed``), and,
after the restart at 06:12, the top's sign-off and a second release run of the
partition beside it (``SIGNOFF PASS dsmac_group: 29 passed`` again). The top's
first sign-off failed one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 286 s
         fail output_hold/func/fast_1p32V_m40C: -0.093355 ns (at least 0), u_buffer/u_stream_out/count[2]$_DFF_PN0_/Q to m_axis_tvalid; 1 of 173 endpoints miss, by 0.09335 ns in all
   SIGNOFF FAIL dsmac (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults, record

Everything else passed, with setup +0.148 ns at slow (ninth pass +0.053),
119.27 mW, 607,060 um2 of cells and 3,461,500 um of wire. The make call then
stopped, so neither the project's reports, nor the hand-off, nor the top's
release run ran on that database.

The port's hold requirement at fast counts from the register that sign-off's
``at_mean_arrival`` picks at that corner alone (``u_reseq/sweep_aux[14]``, 1.939
ns). Every ECO session of the top loads both corners, where the reference is
the register nearest the mean at both, so the rounds judged this output
against another reference and passed it, with two hold buffers on its path
already.

We tried a last hold round by hand on the electrical round's database (06:57
to 07:07): the functional constraints at the fast corner alone, hold only,
then the finishing and GDS. It found 21 endpoints within the hold margin and
placed 4 hold buffers, one of them a ``sg13g2_dlygate4sd3_1`` on
``m_axis_tvalid``'s path. A session of one corner cannot see the other's
setup, and flat timing of the result (``make flat-timing``, 07:08) read:

.. code-block:: text

   flat func  slow setup WNS   -0.177 TNS     -0.177 (1)  hold WNS    0.294 TNS      0.000 (0)  unannotated 0/0  FAIL
   flat func  fast setup WNS    2.279 TNS      0.000 (0)  hold WNS    0.083 TNS      0.000 (0)  unannotated 0/0  PASS

The failing endpoint is ``m_axis_tvalid`` again, now at slow, where the new
delay cell takes 0.911 ns. The output needs about 0.1 to 0.2 ns more at fast
and has about 0.73 ns of setup slack at slow, so the longest delay cells are
the wrong tool there.

We ran the round again by hand from the electrical round's database (07:21 to
07:32), with ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` barred and
a hold margin of 0.02 ns: 1 endpoint within the margin, 3 hold buffers, 16 nets
routed again. ``m_axis_tvalid``'s path now runs ``_0658_`` (``sg13g2_or3_2``),
``hold16913`` (``sg13g2_dlygate4sd1_1``), ``hold15314`` and ``output3878``.
d757489 commits that round as the top's last ECO stage
(``flow/eco_top.mk``), with the same settings; it has not run from make yet.
The top's sign-off of the result (07:32 to 07:59, 12 jobs) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 1602 s
   SIGNOFF PASS dsmac: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table:: Top, worst slack (ns), slow / typ / fast
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func
     - +0.147 / +1.632 / +2.400
     - +0.283 / +0.144 / +0.020
   * - shift
     - +18.616 / +20.532 / +21.479
     - +0.283 / +0.144 / +0.059

Power 119.27 mW on the workload, IR drop 0.086%, cell area 607,105 um2
(613,715 in release 1.0), 3,461,709 um of wire, mutants 26 of 30 and 20 of
20. Its ``--record`` rewrote the top's row of runs/signoff.csv.

What ran and what did not
-------------------------

.. list-table::
   :header-rows: 1

   * - Run on the candidate's final databases
     - Result
   * - partition sign-off (03:53 to 04:55, 8 jobs)
     - SIGNOFF PASS, 28 checks
   * - partition release run, twice (05:07 to 05:50; 06:12 to 06:56)
     - SIGNOFF PASS, 29 checks each time
   * - top sign-off on the electrical round's result (06:12 to 06:56)
     - SIGNOFF FAIL, one output hold at fast (above)
   * - top sign-off after the last hold round (07:32 to 07:59, 12 jobs)
     - SIGNOFF PASS, 29 checks
   * - ``make xprop``, ``make scan-shift``, ``make scan-func-proof``, ``make scan-shift-proof``, ``make check-floorplan``
     - XPROP PASS; scan shift PASS (12 chains of 311 to 717 flops, and 60 of 145 to 717); both proofs PASS (12 and 60 scan
       inputs against 8,126 and 37,236 state elements; 72 and 292 stages); all floorplan targets met
   * - ``make flat-timing``, ``make gray-report``, ``make clock-report``, ``make ir-split``
     - flat timing PASS in every mode and corner (func: setup +0.046 and hold +0.283 ns at slow, setup +2.279 and hold
       +0.020 ns at fast; shift: +18.350 and +0.283 ns at slow, +21.205 and +0.059 ns at fast; 0 unannotated nets);
       Gray buses PASS at both corners (worst bit 0.472 ns, spread 0.150 ns at slow); IR SPLIT PASS (0.149% and 0.157%
       together); clock report FAIL: core and ctl sinks 4.578 to 5.112 ns against the 5.1 ns cap (the ctl sinks 5.022
       to 5.112 ns, behind the four ctl pads of the functional ECO round), skew 0.534 ns, port registers within 0.175
       ns of their mean
   * - top release run, ``make handoff``
     - still running at 08:10, when this record was written

The flat timing quoted for the first hold attempt read the extraction that
its own sign-off run had written; we stopped that run and its reports once
flat timing showed the setup miss.
