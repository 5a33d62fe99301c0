Pass history
============

The block reached release 1.0.1 in eleven passes over both levels, each kept in a run record of its own. The RTL is
frozen at commit 047e45b ("Page pool counts a take one cycle late"). "Ninth pass" is release 1.0's build, "tenth pass"
the 1.0.1 candidate's and "eleventh pass" release 1.0.1's.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass (run record)
     - What it changed
     - Partition
     - Top
   * - first (*First full sign-off of both levels*)
     - the whole sign-off command on both levels in func and shift at every corner, the partition after its timing
       ECO and the top without one
     - SIGNOFF FAIL: antenna on 6 scan inputs, key store address slew, 10 unbuffered chain ends, setup -0.230 ns
     - sign-off without ECO, setup -3.043 ns
   * - second (*Second pass*)
     - the partition's ECO in two rounds from its routed base with root padding, rows clear of the macros, the top's
       first ECO
     - SIGNOFF FAIL, setup -0.155 ns
     - SIGNOFF FAIL, setup -2.325 ns
   * - third (*Third pass*)
     - ECO on sign-off's parasitics, drivers at the SRAM inputs, isolation of the synchronized pointer bits, the
       partitions' scan inputs untimed for setup in func, the top rebuilt from synthesis
     - SIGNOFF FAIL on slack alone, setup -0.043 ns
     - electrical and constrained failed, LVS in error; DRC had not finished
   * - fourth (*Fourth pass*)
     - the setup round without pin swaps, partition views with the partition's own clock tree, port buffers and ctl
       root pads in the top's functional round
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN on electrical
   * - fifth (*Fifth pass*)
     - a strip of four rows above the partitions for the north port buffers, the ``scan_clk`` line, shift views, both
       levels rebuilt from synthesis
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, setup -0.409 ns after the register drivers
   * - sixth (*Sixth pass*)
     - the top's functional and last ECO rounds (weak drivers, core pads, ctl pads first); setup and the clock floor
       met
     - not run
     - SIGNOFF FAIL on electrical (slew 4.353 ns, 356.9 fF)
   * - seventh (*Seventh pass*)
     - an electrical ECO round of the top on the finished wires, with repeaters on detoured nets
     - not run
     - SIGNOFF PASS, 30 checks (run 7c)
   * - eighth (*Eighth pass*)
     - the clean-checkout build on a new machine
     - SIGNOFF PASS, 29 checks, equal to the fifth pass
     - stopped before its ECO rounds
   * - ninth (*Ninth pass*)
     - the top placed and routed on the partition's abstract, sign-off stamps; one clean-checkout build in 5 h 4 min
     - SIGNOFF PASS, 28 checks; release run 29
     - SIGNOFF PASS, 29 checks; release run 30. Release 1.0
   * - tenth (*Tenth pass*)
     - one ``make -j2 signoff release`` call, antenna values in both abstracts, a last hold round of the top at fast
     - SIGNOFF PASS, 28 checks, equal to the ninth pass
     - SIGNOFF FAIL on one output hold at fast, then SIGNOFF PASS after the last hold round; clock report FAIL (ctl
       sinks at 5.112 ns). Candidate 1.0.1
   * - eleventh (*Eleventh pass*)
     - the ctl divider's other loads behind a buffer, antenna rounds after the top's last hold round
     - SIGNOFF PASS, 28 checks; release run 29
     - SIGNOFF PASS, 29 checks; release run 30. Release 1.0.1
   * - twelfth (*Twelfth pass*)
     - clock trees of both levels from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``
     - SIGNOFF PASS, 28 checks, 17.862 mW
     - routed, no ECO round and no sign-off
   * - thirteenth (*Thirteenth pass*)
     - one ``make -j2 signoff release`` call from an empty folder on bfc9546 (new trees, ctl divider)
     - SIGNOFF PASS, 28 checks; release run 29; 17.851 mW
     - SIGNOFF FAIL on one pin's capacitance at slow (600.8 fF against 600 fF); 86.113 mW, goals met
   * - fourteenth (*Fourteenth pass*)
     - one ``make -j2 signoff`` call from an empty folder, started on e81f27b and moved to fb2ec04 before any changed
       file was read: the top's electrical round reads the full capacitance listing, with a 10% margin
     - SIGNOFF PASS, 28 checks; 17.851 mW, equal to the thirteenth pass
     - SIGNOFF PASS, 29 checks; 86.113 mW, goals met; worst capacitance 267.1 fF of 300; reports and hand-off passed.
       No release run

The run table holds each run's stage, slack, overflow, DRC count and area.

Release 1.0.1
-------------

Release 1.0.1 is commit 7d04445. Both levels give SIGNOFF PASS on its build (eleventh pass): the partition with 28
checks (29 under the release bars), every figure equal to release 1.0's, and the top with 29 checks (30 under the
release bars), setup +0.147 ns at slow, hold +0.024 ns at fast and 119.26 mW.

The release fixes the clock window that the tenth pass's candidate missed. Its ctl sinks came 5.022 to 5.112 ns behind
``core_clk`` against the 5.1 ns cap, because the top's functional ECO round routed the ctl divider's output again at
almost three times its capacitance on the way to a far hold buffer. The electrical round now isolates every other load
of the divider behind a buffer, and the ctl sinks sit at 4.648 to 4.738 ns. The top's last hold round also gets antenna
rounds of its own, after its rerouted nets left one net over the ratio in this build's first sign-off.

Make built the top's ECO stages from its route on, in the tenth pass's clone and build folder, where the partition and
the top's route were up to date by content. The new antenna step and the finishing ran by hand with the committed
recipe's commands, because a change to the top's ECO makefile would have started all its rounds again. So 7d04445 has
been built end to end only with that step by hand, and the partition was built from a clean clone in the tenth pass.

Results by target through release 1.0.1
---------------------------------------

This table gathers the results that the project tracked up to release 1.0.1, with earlier passes where a figure was
not measured again. Each figure names the run that made it. "Sign-off" is ``signoff run NAME.toml --record`` with
every check, as ``make signoff-group`` and ``make signoff-top`` run it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Decryption, core cycles per 16-byte block
     - at most 44
     - 42.88
     - bench ``workload``
   * - Release, 64-bit words per cycle in a backlog
     - at least 1.0
     - 1.000
     - bench ``workload``
   * - Bench, ten runs at both levels
     - all pass, under 40 s
     - all pass; 19.7 s of simulation at the partition and 20.7 s at the top with the traffic added in the fourth
       pass for surviving mutants
     - ``make bench``, run record *Surviving mutants*
   * - Mutants, partition
     - 26 of 30, 14 of 20
     - 29 of 30 (96.7%), 17 of 20 (85.0%); the fifth pass's run read 28 of 30
     - partition sign-off, ninth pass
   * - Mutants, top
     - 26 of 30, 14 of 20
     - 26 of 30 (86.7%), 19 of 20 (95.0%); in the seventh pass one of each draw was proved equivalent
     - top sign-off, ninth pass
   * - Coverage, lines and branches
     - 90% each
     - partition 99.70% and 99.07%, top 97.83% and 96.28%
     - partition and top sign-off, ninth pass; ``make coverage``
   * - Resequencer protocol, Murphi
     - no error, under 5 min each
     - no error; 153,138 states in 26 s and 4,106,418 states in 212 s
     - ``make model``, run record *Murphi models of the resequencer*
   * - Partition size
     - synthesized logic cells at most 1.5 times the planned 36,000
     - 32,991 logic cells, buffers and ties aside (36,845 with them), at synthesis; sign-off's size check passes. The
       placed count is not held to the plan; the partition's cell area is 1.003 mm2
     - partition sign-off, fifth and ninth passes
   * - Top cells of its own (estimate)
     - 11,000
     - 14,336 without buffers at synthesis, ``DSID_CONTEXTS`` = 8
     - run record *ABC script*
   * - Partition outline
     - 1.2:1 at 52%, die at most 1,950,000 um2
     - die 1526.40 x 1273.86 um (1,944,420 um2), core 1516.8 x 1266.3 um
     - floorplan report, partition sign-off (goals pass), fifth and ninth passes
   * - Top outline
     - about 3.5:1, channels at most 30 um, die at most 11,140,000 um2
     - die 6225.60 x 1784.16 um (11,107,466 um2), 3.49:1, channels 30 um; a strip of four rows (25.12 um) above the
       partitions for the north port buffers, logic band 286.3 um
     - floorplan report, top sign-off (goals pass), fifth and ninth passes
   * - Partition core tree
     - 1.7 to 2.2 ns from its pin
     - 1.749 to 2.028 ns behind the pin after four root pads (slow, sign-off's parasitics); not measured again on the
       fifth pass's rebuild
     - run record *Third pass*
   * - Top trunk at the partition pins
     - 2.6 to 2.9 ns
     - 2.704 to 2.709 ns (1 delay cell at the root; the flow's reading at the clock tree, slow). The scan line reaches
       the four partitions' ``scan_clk`` pins at 2.736 to 2.811 ns
     - top clock tree, fifth pass (run record *Fifth pass*)
   * - Core and ctl sinks through the partitions
     - 4.3 to 5.1 ns, skew 0.8 ns
     - 4.563 to 5.006 ns, skew 0.444 ns, the ctl sinks at 4.648 to 4.738 ns; the ECO pads ``core_clk`` twice ahead of
       the root mux and the ctl root four times; 531 port registers, worst 0.175 ns from their mean. Release 1.0 read
       4.368 to 4.887 ns, the 1.0.1 candidate 4.578 to 5.112 ns (a miss)
     - ``make clock-report``, eleventh pass
   * - grp sinks
     - at most 3.0 ns, skew 0.5 ns
     - 1.425 to 1.568 ns, skew 0.143 ns
     - ``make clock-report``, ninth pass
   * - Scan chains
     - at most 800 flops, no chain on a first stage
     - partition 12 chains of 311 to 717, top 12 of 145 to 430
     - run record *Scan stitching*, ``make check-floorplan``, fifth pass
   * - Scan shift simulation
     - every chain flushed, 0 in every position
     - pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 145 to 717 flops, 35,738
       in all
     - ``make scan-shift``, ninth pass
   * - Scan exceptions proved
     - no register reached by a scan input in func; no synchronizer stage read by another state element in shift
     - pass at both levels: 12 and 60 scan inputs against 8,126 and 37,236 state elements; 72 and 292 stages against
       8,054 and 36,944
     - ``make scan-func-proof``, ``make scan-shift-proof``, ninth pass
   * - Four-state reset simulation
     - no control output unknown after reset
     - pass
     - ``make xprop``, ninth pass
   * - Gray buses, 32 of them
     - bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period
     - every bus met at both corners: worst bit 0.472 ns, worst spread 0.150 ns (slow), 0.195 and 0.061 ns (fast);
       26 other synchronizers, no problem
     - ``make gray-report``, ninth and eleventh passes; run record *Gray-bus and synchronizer report, release 1.0*
   * - Flat timing through the partitions
     - no negative slack
     - func: setup +0.046 ns and hold +0.283 ns (slow), setup +2.279 ns and hold +0.024 ns (fast). shift: setup
       +18.350 ns and hold +0.283 ns (slow), setup +21.205 ns and hold +0.059 ns (fast)
     - ``make flat-timing``, eleventh pass
   * - IR drop, split between the levels
     - 1.5% a level, 3% together
     - partition 0.068% (VDD) and 0.071% (VSS) at 25.15 mW, top 0.082% and 0.086% at 119.1 mW with its partitions,
       0.149% and 0.157% together, all from the sign-off runs' workload activity
     - ``make ir-split``, eleventh pass
   * - Partition sign-off, func and shift
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (DRC with the extra rules, LVS, antenna, electrical, crossings, equivalence, gate
       simulation, mutants, IR among them); release run 29 checks. func: setup +0.046 / +0.928 / +1.318, hold +0.294
       / +0.174 / +0.030 (slow / typ / fast); shift: setup +16.768 / +17.849 / +18.436, hold +0.141 / +0.104 /
       +0.021. The same to the picosecond as the fifth and eighth passes
     - partition sign-off and release, ninth pass
   * - Top sign-off, func and shift
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (DRC with the main rules, LVS, levels, antenna, electrical, grid, IR, crossings,
       equivalence, gate simulation, mutants, coverage, clocks among them); release run 30 checks with the record.
       func: setup +0.053 / +1.642 / +2.420, hold +0.299 / +0.151 / +0.061; shift: setup +18.531 / +20.483 /
       +21.558, hold +0.299 / +0.151 / +0.061 (slow / typ / fast). Worst slew 2.48 of 2.507 ns at a wire buffer's
       input, worst capacitance 293 of 300 fF
     - top sign-off and release, ninth pass
   * - Partition sign-off, release 1.0.1
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, and 29 under the release bars; every figure equal to the ninth pass's and the record
       unchanged. Mutants 30 of 30 and 17 of 20 with the ``scan_clock`` run
     - partition sign-off and release, eleventh pass (tenth pass the same)
   * - Top sign-off, release 1.0.1
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks. func: setup +0.147 / +1.632 / +2.400, hold +0.283 / +0.144 / +0.024; shift: setup
       +18.631 / +20.531 / +21.479, hold +0.283 / +0.144 / +0.059 (slow / typ / fast). 119.26 mW, IR 0.086%, cell
       area 607,125 um2, 3,461,709 um of wire, 427 antenna diodes. Mutants 26 of 30 and 20 of 20. The first sign-off
       of the build failed the antenna check on one net that the last hold round had routed again (run record
       *Eleventh pass*)
     - top sign-off, eleventh pass
   * - Power by class, partition
     - none
     - 25.146 mW: clock tree 11.126, clock delay pads 1.942, clock gates 0.479, registers 8.772, other logic 2.781,
       SRAMs 0.046; leakage 0.015
     - ``make power-classes``, ninth to eleventh passes
   * - Power by class, top
     - none
     - 119.264 mW: its own clock tree 10.703, clock delay pads 0.369, clock gates 0.230, registers 5.303, other logic
       1.831, SRAMs 0.246, and the four partitions 100.584; leakage 0.073
     - ``make power-classes``, eleventh pass
   * - Scan shift power and IR
     - 1.5% a level, 3% together
     - at a toggle rate of 0.5: partition 35.59 mW, block 161.02 mW, drop 0.342% (VDD) and 0.377% (VSS) together; at
       1.0: 0.664% and 0.718%
     - ``make ir-split-shift``, eleventh pass (release 1.0's databases the same drops), run record *Power by class,
       and power and IR drop in scan shift*
   * - CI (``.ci/run`` on a clean clone)
     - under 180 minutes, aim 20
     - 18 min 30 s, 14 parts side by side, all pass, on a clean clone of 358819a with an empty HOME, beside the
       partition's flow on 14 threads (ninth pass); 19 min 8 s on a clone of 59f33be (eighth pass). A clone of
       cd4b218 beside two flow runs (24 threads) took 28 min 48 s, and its top mutants failed once when sign-off's
       equivalence proof timed out under that load; alone they passed in 886 s
     - run record *CI time*, seventh to ninth passes

The power rows carried no limit at release 1.0.1. The locked limits have since added power goals of 19.0 mW for the
partition and 92.0 mW for the top with its partitions, which release 1.0.1 misses (Build flow chapter, section Open
items).

Closed at release 1.0.1
-----------------------

Closed: the specification and interface, the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the unit benches, the
constraints of both levels and modes, scan chains stitched by location at both levels with the shift simulation and
the proofs of both scan exceptions (``make scan-func-proof``, ``make scan-shift-proof``), the partition's clock tree,
the top's designed trunk and its ``scan_clk`` line, the strip of rows that gives each north port a buffer of the top's
own, routing with no overflow and no router violation, antenna repair on both abstracts' values, fill and GDS at both
levels, the timing ECO on sign-off's parasitics at both levels, the top's electrical round on the finished wires, the
hand-off (``make handoff``, with its LEF, Liberty and constraint checks and the resolved constraint sets), the
clean-checkout build and the release runs of both levels (release 1.0), both levels' sign-off and release runs on
release 1.0.1, the clock window on release 1.0.1, power by class and in shift mode (run record *Power by class, and
power and IR drop in scan shift*), and the IR split's strap test (run record *IR split reconciled with sign-off's ir
check*). Both levels are signed off on release 1.0's databases and on release 1.0.1's, against the limits of that
time.

Each own check has been seen to fail on a faulty input, in the run records *Own checks on bad inputs*, *Flat timing
with the partition's own exceptions*, *IR split reconciled with sign-off's ir check*, *Scan inputs in functional mode,
constant-propagation proof*, *Antenna values in the abstracts*, *Hand-off constraints in plain SDC*, *Power by class,
and power and IR drop in scan shift* and *Top, the band's Metal3 column on release 1.0*.
