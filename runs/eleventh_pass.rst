Eleventh pass: the ctl sinks under the 5.1 ns cap, and release 1.0.1
====================================================================

The tenth pass's top passed sign-off, but the project's clock report failed it:
the ctl sinks came 5.022 to 5.112 ns behind ``core_clk`` at slow, against the
5.1 ns cap that the requirements set for every core and ctl sink. This pass
finds the cause, mends it in the top's electrical ECO round (4b8e35d) and
builds the result with make.

Cause
-----

The functional ECO round pads the ctl root until its earliest sink is 4.4 ns
behind the port, and then pads ``core_clk`` ahead of the root mux. Its log
expected the ctl sinks at 4.712 ns once both were in:

.. code-block:: text

   eco top ports: pad 4, earliest ctl sink 4.473 ns
   eco top ports: core pad 2, core sinks 4.465 to 4.913 ns

We timed the round's input and its result at slow on their own extractions,
in sessions of one corner. The four ctl pads took 0.39 ns, as the round
expected. The rest came from wires that the round routed again:

.. list-table:: ctl clock path at slow, before and after the functional round
   :header-rows: 1

   * - Point
     - Input (``5_route_shift.odb``)
     - Result (``5_route_func.odb``)
   * - ``ctl_divider`` clock pin
     - 0.826 ns
     - 1.192 ns
   * - divider output net
     - 0.017 pF
     - 0.047 pF
   * - divider clock to output, mux
     - 0.442 + 0.278 ns
     - 0.610 + 0.354 ns
   * - earliest and latest ctl sink
     - 4.102 and 4.199 ns
     - 5.028 and 5.118 ns

The trunk's repeater nets between the root and the divider came out with 1.5
to 2.7 times their capacitance (``trunk_root_rep_5_net`` 0.021 to 0.055 pF),
although none of their cells moved. That costs 0.126 ns more than the two core
pads and moves every core and ctl sink alike. The divider's own output net
also drives a hold buffer that the shift round placed 196 um away, on the way
to the next flop of its scan chain, and it was routed again at almost three
times its capacitance. That costs the ctl sinks alone another 0.244 ns.

The ctl pads can't simply be fewer. In shift the ctl root takes ``scan_clk``
behind the divider, so the pads are all that holds the ctl port registers near
the scan clock's mean: sign-off read them 1.058 ns ahead of it at slow, against
1.2 ns. One pad less would leave 0.05 ns there, and two would fail.

Fix
---

The electrical round now puts every load of the divider's output but the ctl
root mux behind a ``sg13g2_buf_2`` beside the divider
(``flow/scripts/eco_electrical.tcl``). The divider then drives 8 um of wire,
and only the functional ctl path gets shorter. The crossings between core and
ctl had room for it on the tenth pass's databases: core to ctl setup +1.337 ns
at slow, ctl to core hold +0.686 ns at fast.

We tried the new round by hand on the tenth pass's databases first (its
electrical round's input and extraction, 2 threads), and timed the result on
its own extraction at slow:

.. code-block:: text

   eco_electrical: ctl sinks 5.022 to 5.112 ns behind core_clk at slow
   eco_electrical: ctl_divider$_DFF_PN0_ drives the ctl root mux and eco_ctl_divider_fanout, which takes its 2 other loads

.. list-table:: Trial of the electrical round, slow unless stated
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Trial
   * - divider output net
     - 0.047 pF
     - 0.008 pF
   * - divider clock to output, mux
     - 0.610 + 0.354 ns
     - 0.351 + 0.229 ns
   * - ctl sinks
     - 5.022 to 5.112 ns
     - 4.648 to 4.738 ns
   * - latest top core sink
     - 5.021 ns
     - 5.006 ns
   * - core to ctl, setup
     - +1.337 ns
     - +0.999 ns
   * - ctl to core, hold at fast
     - +0.686 ns
     - +0.579 ns

The trial was not carried on to the last hold round or sign-off. The build
below runs the committed round.

How it ran
----------

The partition's stages take their inputs by content (``build/stamps``), and
between 7ed8a44 and 4b8e35d no input of the partition's stages or of the top's
stages up to its route changed. The stamps name the checkout's absolute path,
so the build has to run in the clone that wrote them: a fresh clone in another
folder with a copy of the build started the partition's synthesis again, and
we stopped it after a minute. We checked out 4b8e35d in the tenth pass's clone
(its working tree clean but for the record file, which we reset), kept a copy
of its build folder and ran at 08:44:

.. code-block:: text

   make -j2 signoff release FLOW_THREADS=14 JOBS=8

Make found the partition up to date, ran its sign-off and release run beside
the top, and ran every ECO stage of the top from the swap to the final
abstract on:

.. list-table:: Top ECO stages (UTC)
   :header-rows: 1

   * - Stage
     - End
     - Counts
   * - views, shift round
     - 09:00
     - 253 hold buffers, as in the tenth pass
   * - functional round
     - 09:51
     - equal to the tenth pass: 4 ctl pads, 2 core pads, 3 hold buffers,
       231, 5 and 3 diodes
   * - last setup round
     - 10:41
     - equal to the tenth pass
   * - electrical round
     - 10:53
     - 9 repeaters, 1 driver resized, 2 buffers, the divider's fanout
       buffer, 1 antenna round
   * - last hold round at fast, finishing
     - 11:03
     - 3 hold buffers, 16 nets routed again

The partition gave ``SIGNOFF PASS dsmac_group: 28 passed`` (08:44 to 09:44)
and ``29 passed`` under the release bars, with every figure equal to the
record (its ``--record`` left runs/signoff.csv unchanged).

The top's sign-off (11:03 to 11:57) passed every slack item and the clock
checks, and failed the antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 110 s
         fail nets: 1 nets break an antenna rule: u_buffer/word_data[57] on Metal3 at u_buffer/u_writer/place12341/A (ratio 274.16, at most 200.00)

OpenROAD's antenna check finds no violation on the electrical round's result
and this one on the last hold round's. That round is hold-only, and a
hold-only round of ``eco.tcl`` runs no antenna repair, since the shift round,
the other hold-only round, has full rounds after it. The last hold round has
none. In the tenth pass its routes happened to pass.

7d04445 adds antenna rounds on the last hold round's result
(``flow/scripts/eco_last_antennas.tcl``, the top's own rounds of
``eco_top_antennas.tcl``). Any change to ``flow/eco_top.mk`` changes the
stamp of every top ECO stage, and the make call would have run the top's ECO
again from its first round (2 h 19 min in this build). We ran the new step
and the finishing by hand instead, with the committed recipe's commands, on
the hold round's result (12:42 to 12:53, 14 threads): 2 diodes, then 0 violations.
Everything after it ran on the clone at 7d04445: the top's sign-off and
release run by the sign-off command itself, as their recipes call it, and the
reports and the hand-off by make with both final databases held
(``make -o BUILD/dsmac/final.odb -o BUILD/dsmac_group/final.odb``, with
``BUILD`` the build folder's full path, since make names its targets that
way). Our first try held the two changed stamps by their relative names
instead; make did not match them, wrote the new ``top_eco`` stamp and started
the top's ECO again from the swap to the final abstract. We stopped it five
minutes later, in the shift round. It had written ``5_route_views.odb`` and the
shift round's extraction again, and nothing after them, so the final
databases are the ones signed off. A later make call in this folder will run
the top's ECO again, as it should for 7d04445.

Sign-off
--------

The top's sign-off of the result (12:55 to 13:21, 12 jobs) passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 62 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  clocks       13 of 13 items passed, 389 s
   SIGNOFF PASS dsmac: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table:: Top, worst slack (ns), slow / typ / fast
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
   * - func
     - +0.147 / +1.632 / +2.400
     - +0.283 / +0.144 / +0.024
   * - shift
     - +18.631 / +20.531 / +21.479
     - +0.283 / +0.144 / +0.059

Power 119.26 mW, IR drop 0.086%, cell area 607,125 um2, 3,461,709 um of wire,
427 antenna diodes (425 in the tenth pass), mutants 26 of 30 and 20 of 20. Its
``--record`` rewrote the top's row of runs/signoff.csv. Sign-off's clock check
puts the ctl port registers' mean at 4.702 ns (5.077 in the tenth pass), and in
shift the ctl port registers 1.045 ns ahead of the scan clock's mean against
1.2 ns (1.058).

.. list-table:: What ran on release 1.0.1's final databases
   :header-rows: 1

   * - Run
     - Result
   * - partition sign-off (08:44 to 09:44, 8 jobs, on 4b8e35d)
     - SIGNOFF PASS, 28 checks, every figure equal to the record
   * - partition release run (09:44 to 10:14, on 4b8e35d)
     - SIGNOFF PASS, 29 checks
   * - top sign-off on the last hold round's result (11:03 to 11:57, on 4b8e35d)
     - SIGNOFF FAIL, one antenna net (above)
   * - top sign-off after the antenna rounds (12:55 to 13:21, on 7d04445)
     - SIGNOFF PASS, 29 checks
   * - ``make flat-timing``, ``make gray-report``, ``make clock-report``, ``make ir-split`` (13:26 to 13:36)
     - flat timing PASS in every mode and corner (func: setup +0.046 and hold +0.283 ns at slow, setup +2.279 and
       hold +0.024 ns at fast; shift: +18.350 and +0.283 ns at slow, +21.205 and +0.059 ns at fast; 0 unannotated
       nets); Gray buses PASS at both corners (0.472 and 0.150 ns at slow); IR SPLIT PASS (0.149% and 0.157%
       together); clock report: core and ctl sinks 4.563 to 5.006 ns, skew 0.444 ns, met, the ctl sinks at 4.648 to
       4.738 ns; port registers within 0.175 ns of their mean
   * - ``make power-classes``
     - PASS at both levels; the top's own clock tree 10.703 mW, clock delay pads 0.369, clock gates 0.230,
       registers 5.303, other logic 1.831, SRAMs 0.246, the partitions 100.584, 119.264 mW in all
   * - ``make ir-split-shift SHIFT_TOGGLE=0.5``
     - IR SPLIT PASS: partition 35.594 mW, top's own 18.644 mW, block 161.02 mW; drop 0.342% and 0.377% together
   * - ``make ir-split-shift SHIFT_TOGGLE=1.0``
     - IR SPLIT PASS: partition 64.701 mW, top's own 34.107 mW, block 292.91 mW; drop 0.664% and 0.718% together
   * - top release run (13:21 to 13:55, 6 jobs, on 7d04445)
     - SIGNOFF PASS, 30 checks, against the record that the sign-off run wrote
   * - ``make handoff`` (13:36 to 13:51)
     - 41 files with ``MANIFEST.tsv``; LEF pins and antenna values PASS at both levels (230 and 511 pins, 0 faults);
       the partition's Liberty against its netlist PASS at all three corners; the resolved constraint sets against the
       source sets PASS (12 sets, 395,766 slacks, 0 faults)

Not run on this build: ``make xprop``, ``make scan-shift``, both scan proofs and
``make check-floorplan`` (the RTL, the scan chains and the floorplan are the
tenth pass's, where all passed, and the last two rounds touch only buffers and
diodes), and a CI dry run.
