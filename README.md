# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed top of the 1.0.1 candidate (tenth pass): the four partitions in a row along the north, the logic band and the SRAM row of the top below them](doc/images/dsmac_routed.png)

**Release 1.0.1 is commit 7d04445.** Both levels give SIGNOFF PASS on its build (eleventh pass,
runs/eleventh_pass.rst): the partition with 28 checks (29 under the release bars), every figure equal to release 1.0's,
and the top with 29 checks (30 under the release bars), setup +0.147 ns at slow, hold +0.024 ns at fast and 119.26 mW. The release fixes the
clock window that the tenth pass's candidate missed. Its ctl sinks came 5.022 to 5.112 ns behind `core_clk` against
the 5.1 ns cap, because the top's functional ECO round routed the ctl divider's output again at almost three times
its capacitance on the way to a far hold buffer. The electrical round now isolates every other load of the divider
behind a buffer, and the ctl sinks sit at 4.648 to 4.738 ns. The top's last hold round also gets antenna rounds of its
own, after its rerouted nets left one net over the ratio in this build's first sign-off. Make built the top's ECO
stages from its route on, in the tenth pass's clone and build folder, where the partition and the top's route were up
to date by content. The new antenna step and the finishing ran by hand with the committed recipe's commands, because
a change to the top's ECO makefile would have started all its rounds again. So 7d04445 has been built end to end only
with that step by hand, and the partition was built from a clean clone in the tenth pass. The RTL is frozen at commit
047e45b ("Page pool counts a take one cycle late"). Figures below name their run: "ninth pass" is release 1.0's build,
"tenth pass" the 1.0.1 candidate's, "eleventh pass" release 1.0.1's.

| Release | Commit | Build | What changed since the release before |
|---|---|---|---|
| 1.0 | 55f99fa | ninth pass: clean clone of 2f8e4e5, `make signoff` driven in four make calls, release runs of both levels (runs/ninth_pass.rst) | first release |
| 1.0.1 candidate (not released) | d757489 | tenth pass: clean clone of e8295e5 with `make -j2 signoff release`, restarted on 7ed8a44; the top's GDS merge and a last hold round ran by hand (runs/tenth_pass.rst). SIGNOFF PASS at both levels; clock report FAIL (ctl sinks at 5.112 ns) | flow calls safe under `make -j`; antenna values in both abstracts and no blanket diodes at the top; a last hold round of the top at fast alone; hand-off SDC resolved per corner with its check; power by class and in shift, shift IR; the IR split's strap test; tests for the surviving mutants; the band's Metal3 column measured |
| 1.0.1 | 7d04445 | eleventh pass: `make -j2 signoff release` on 4b8e35d in the tenth pass's clone and build, the top's last antenna step and finishing by hand on 7d04445, then the top's sign-off, release run, reports and hand-off on 7d04445 (runs/eleventh_pass.rst) | everything of the candidate; the ctl divider's other loads behind a buffer (ctl sinks back under the 5.1 ns cap); antenna rounds after the top's last hold round |

No tag is made: a release is named by its commit here. The commits after 7d04445 change only records and documents.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding run).
"Sign-off" is `signoff run NAME.toml --record` with every check, as `make signoff-group` and `make signoff-top` run it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decryption, core cycles per 16-byte block | at most 44 | 42.88 | bench `workload` |
| Release, 64-bit words per cycle in a backlog | at least 1.0 | 1.000 | bench `workload` |
| Bench, ten runs at both levels | all pass, under 40 s | all pass; 19.7 s of simulation at the partition and 20.7 s at the top with this pass's new traffic | `make bench`, runs/mutant_survivors.rst |
| Mutants, partition | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 17 of 20 (85.0%); the fifth pass's run read 28 of 30 | partition sign-off, ninth pass |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95.0%); in the seventh pass one of each draw was proved equivalent | top sign-off, ninth pass |
| Coverage, lines and branches | 90% each | partition 99.70% and 99.07%, top 97.83% and 96.28% | partition and top sign-off, ninth pass; `make coverage` |
| Resequencer protocol, Murphi | no error, under 5 min each | no error; 153,138 states in 26 s and 4,106,418 states in 212 s | `make model`, runs/murphi_models.rst |
| Partition size | synthesized logic cells at most 1.5 times the planned 36,000 | 32,991 logic cells, buffers and ties aside (36,845 with them), at synthesis; sign-off's size check passes. The placed count is not held to the plan; the partition's cell area is 1.003 mm2 | partition sign-off, fifth and ninth passes |
| Top cells of its own (estimate) | 11,000 | 14,336 without buffers at synthesis, `DSID_CONTEXTS` = 8 | runs/abc_script.rst |
| Partition outline | 1.2:1 at 52%, die at most 1,950,000 um2 | die 1526.40 x 1273.86 um (1,944,420 um2), core 1516.8 x 1266.3 um | floorplan report, partition sign-off (goals pass), fifth and ninth passes |
| Top outline | about 3.5:1, channels at most 30 um, die at most 11,140,000 um2 | die 6225.60 x 1784.16 um (11,107,466 um2), 3.49:1, channels 30 um; a strip of four rows (25.12 um) above the partitions for the north port buffers, logic band 286.3 um | floorplan report, top sign-off (goals pass), fifth and ninth passes |
| Partition core tree | 1.7 to 2.2 ns from its pin | 1.749 to 2.028 ns behind the pin after four root pads (slow, sign-off's parasitics); not measured again on the fifth pass's rebuild | runs/third_pass.rst |
| Top trunk at the partition pins | 2.6 to 2.9 ns | 2.704 to 2.709 ns (1 delay cell at the root; the flow's reading at the clock tree, slow). The scan line reaches the four partitions' `scan_clk` pins at 2.736 to 2.811 ns | top clock tree, fifth pass (runs/fifth_pass.rst) |
| Core and ctl sinks through the partitions | 4.3 to 5.1 ns, skew 0.8 ns | 4.563 to 5.006 ns, skew 0.444 ns, the ctl sinks at 4.648 to 4.738 ns; the ECO pads `core_clk` twice ahead of the root mux and the ctl root four times; 531 port registers, worst 0.175 ns from their mean. Release 1.0 read 4.368 to 4.887 ns, the 1.0.1 candidate 4.578 to 5.112 ns (a miss) | `make clock-report`, eleventh pass |
| grp sinks | at most 3.0 ns, skew 0.5 ns | 1.425 to 1.568 ns, skew 0.143 ns | `make clock-report`, ninth pass |
| Scan chains | at most 800 flops, no chain on a first stage | partition 12 chains of 311 to 717, top 12 of 145 to 430 | runs/scan_stitching.rst, `make check-floorplan`, fifth pass |
| Scan shift simulation | every chain flushed, 0 in every position | pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 145 to 717 flops, 35,738 in all | `make scan-shift`, ninth pass |
| Scan exceptions proved | no register reached by a scan input in func; no synchronizer stage read by another state element in shift | pass at both levels: 12 and 60 scan inputs against 8,126 and 37,236 state elements; 72 and 292 stages against 8,054 and 36,944 | `make scan-func-proof`, `make scan-shift-proof`, ninth pass |
| Four-state reset simulation | no control output unknown after reset | pass | `make xprop`, ninth pass |
| Gray buses, 32 of them | bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period | every bus met at both corners: worst bit 0.472 ns, worst spread 0.150 ns (slow), 0.195 and 0.061 ns (fast); 26 other synchronizers, no problem | `make gray-report`, ninth and eleventh passes; runs/gray_report.rst |
| Flat timing through the partitions | no negative slack | func: setup +0.046 ns and hold +0.283 ns (slow), setup +2.279 ns and hold +0.024 ns (fast). shift: setup +18.350 ns and hold +0.283 ns (slow), setup +21.205 ns and hold +0.059 ns (fast) | `make flat-timing`, eleventh pass |
| IR drop, split between the levels | 1.5% a level, 3% together | partition 0.068% (VDD) and 0.071% (VSS) at 25.15 mW, top 0.082% and 0.086% at 119.1 mW with its partitions, 0.149% and 0.157% together, all from the sign-off runs' workload activity | `make ir-split`, eleventh pass |
| Partition sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks (DRC with the extra rules, LVS, antenna, electrical, crossings, equivalence, gate simulation, mutants, IR among them); release run 29 checks. func: setup +0.046 / +0.928 / +1.318, hold +0.294 / +0.174 / +0.030 (slow / typ / fast); shift: setup +16.768 / +17.849 / +18.436, hold +0.141 / +0.104 / +0.021. The same to the picosecond as the fifth and eighth passes | partition sign-off and release, ninth pass |
| Top sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the main rules, LVS, levels, antenna, electrical, grid, IR, crossings, equivalence, gate simulation, mutants, coverage, clocks among them); release run 30 checks with the record. func: setup +0.053 / +1.642 / +2.420, hold +0.299 / +0.151 / +0.061; shift: setup +18.531 / +20.483 / +21.558, hold +0.299 / +0.151 / +0.061 (slow / typ / fast). Worst slew 2.48 of 2.507 ns at a wire buffer's input, worst capacitance 293 of 300 fF | top sign-off and release, ninth pass |
| Partition sign-off, release 1.0.1 | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and 29 under the release bars; every figure equal to the ninth pass's and the record unchanged. Mutants 30 of 30 and 17 of 20 with the `scan_clock` run | partition sign-off and release, eleventh pass (tenth pass the same) |
| Top sign-off, release 1.0.1 | SIGNOFF PASS | SIGNOFF PASS, 29 checks. func: setup +0.147 / +1.632 / +2.400, hold +0.283 / +0.144 / +0.024; shift: setup +18.631 / +20.531 / +21.479, hold +0.283 / +0.144 / +0.059 (slow / typ / fast). 119.26 mW, IR 0.086%, cell area 607,125 um2, 3,461,709 um of wire, 427 antenna diodes. Mutants 26 of 30 and 20 of 20. The first sign-off of the build failed the antenna check on one net that the last hold round had routed again (runs/eleventh_pass.rst) | top sign-off, eleventh pass |
| Power by class, partition | none | 25.146 mW: clock tree 11.126, clock delay pads 1.942, clock gates 0.479, registers 8.772, other logic 2.781, SRAMs 0.046; leakage 0.015 | `make power-classes`, ninth to eleventh passes |
| Power by class, top | none | 119.264 mW: its own clock tree 10.703, clock delay pads 0.369, clock gates 0.230, registers 5.303, other logic 1.831, SRAMs 0.246, and the four partitions 100.584; leakage 0.073 | `make power-classes`, eleventh pass |
| Scan shift power and IR | 1.5% a level, 3% together | at a toggle rate of 0.5: partition 35.59 mW, block 161.02 mW, drop 0.342% (VDD) and 0.377% (VSS) together; at 1.0: 0.664% and 0.718% | `make ir-split-shift`, eleventh pass (release 1.0's databases the same drops), runs/power_shift.rst |
| CI (`.ci/run` on a clean clone) | under 180 minutes, aim 20 | 18 min 30 s, 14 parts side by side, all pass, on a clean clone of 358819a with an empty HOME, beside the partition's flow on 14 threads (ninth pass); 19 min 8 s on a clone of 59f33be (eighth pass). A clone of cd4b218 beside two flow runs (24 threads) took 28 min 48 s, and its top mutants failed once when sign-off's equivalence proof timed out under that load; alone they passed in 886 s | runs/ci_time.rst, seventh to ninth passes |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the unit benches, the
constraints of both levels and modes, scan chains stitched by location at both levels with the shift simulation and the
proofs of both scan exceptions (`make scan-func-proof`, `make scan-shift-proof`), the partition's clock tree, the top's
designed trunk and its `scan_clk` line, the strip of rows that gives each north port a buffer of the top's own, routing
with no overflow and no router violation, antenna repair on both abstracts' values, fill and GDS at both levels, the
timing ECO on sign-off's parasitics at both levels, the top's electrical round on the finished wires, the hand-off
(`make handoff`, with its LEF, Liberty and constraint checks and the resolved constraint sets), the clean-checkout
build and the release runs of both levels (release 1.0), both levels' sign-off and release runs on release 1.0.1,
the clock window on release 1.0.1, power by class and in shift mode (runs/power_shift.rst), and the IR split's strap
test (runs/ir_reconcile.rst). Both levels are signed off on release 1.0's databases and on release 1.0.1's. Each own check has been seen to fail on a faulty input (runs/own_checks.rst,
runs/flat_constraints.rst, runs/ir_reconcile.rst, runs/scan_func_proof.rst, runs/abstract_antennas.rst,
runs/handoff_sdc.rst, runs/power_shift.rst, runs/metal3_column.rst).

Open (runs/eleventh_pass.rst has the build of release 1.0.1, runs/tenth_pass.rst that of its candidate,
runs/ninth_pass.rst that of release 1.0):

- Top hold at fast: the top's ECO rounds load both corners, and `at_mean_arrival` then picks another reference
  register for the port budgets than sign-off picks at fast alone. A last round at fast alone mends what they leave,
  with the longest delay cells barred since it cannot see setup at slow. The top's fast hold slack is +0.024 ns, its
  slow setup +0.147 ns.
- The build of 7d04445: make built the top's ECO stages and ran both levels' sign-off and the partition's release run
  on 4b8e35d, in the tenth pass's clone and build folder. The antenna rounds after the last hold round, which 7d04445
  adds, and the finishing then ran by hand with the recipe's commands, and the top's sign-off, release run, reports and
  hand-off ran on 7d04445 (runs/eleventh_pass.rst). A change to `flow/eco_top.mk` reruns every ECO round of the top
  (2 h 19 min), because one stamp covers them all. The stamps also hold the checkout's full path, so a build folder
  serves only the clone that wrote it: a fresh clone in another folder builds everything again. The partition was last
  built from an empty folder in the tenth pass, on e8295e5.
- The band's Metal3 column (runs/metal3_column.rst): the routed wires leave 184 of 681 Metal3 tracks free at the
  fullest line (x 2588.4 um) on the 1.0.1 candidate and 198 on release 1.0, but the global router, which holds back 30% of
  Metal3, has only 9 of 686 left there on both, with no overflow. On the candidate the electrical round placed 9
  repeaters on nets that the ECO rounds' incremental routes had sent around the partitions (none on release 1.0). An
  ECO that needs more than about 26 new east-west tracks there will send nets round again. A lower Metal3 adjustment or
  a floorplan with more horizontal room there was not tried.
- Top setup is met after the three recorded attempts of the fifth and sixth passes (drivers by far-load registers, and
  a `sg13g2_buf_8` behind every weak driver on paths within 0.1 and 0.5 ns of failing). The clock window is met with
  two pads ahead of the core root mux and the ctl divider driving only the ctl root mux, and the shift port skew with
  the ctl pads placed ahead of the core pads (1.045 ns of 1.2 at slow in release 1.0.1).
- ECO sessions: a round's new nets have no parasitics in its own session (EST-0027), and with both corners loaded the
  generated ctl clock mixes them, so the top's first two rounds read setup and hold at ctl registers that one corner a
  session does not find. The functional round's repair also swaps pins, whose nets then lose their parasitics in the
  session; its reading is the one that missed the fifth pass's setup paths.
- Surviving mutants (runs/mutant_survivors.rst). The partition's draw now catches 30 of 30 over all modules and 17 of
  20 in control logic; of its three survivors two are proved equivalent (`tests/mutants/prove.py`) and one sits on a
  partition output that the top does not read. At the top, mutant 98 is caught and 6 is proved equivalent; 25 is
  equivalent by reasoning (a bounded proof of 25 cycles passed, the unbounded one did not finish), 10 changes only
  timing and 14 shows only while `rvalid` is 0, which the interface leaves undefined.
- Weaknesses: the reference model clears a channel's counters after a core reset only when that channel's next byte
  arrives, so a case must send a byte on every channel after a reset (the `reset_core` case does). The shift-mode power
  and IR rest on a stated toggle rate, not on a simulation of a random fill, and on static drop at the typical corner
  only (runs/power_shift.rst). The abstracts' partial metal counts only the level's own wires, not a partition's metal
  below a top port. The unit benches were each seen to fail on one fault planted by hand, not on a drawn set
  (runs/own_checks.rst). The resequencer's synthesis table in the Resequencer chapter comes from `make reseq-synth`
  (runs/reseq_synthesis.rst); its figures are estimates without placement or wire load.
- CI beside the build: a clean clone of 7ed8a44 passed 13 of 14 parts in 21 min 54 s while the top's ECO rounds and the
  partition's release run used the machine; the top's mutants read 25 of 30 because sign-off's equivalence proof did not
  finish in its time under that load, as seen once in the seventh pass. Under a lighter load the same check caught 26
  of 30, one proved equivalent (runs/mutant_survivors.rst), and the top's sign-off of release 1.0.1 passed it. No CI
  dry run was made on 7d04445, whose changes since 7ed8a44 touch only the top's ECO scripts, which CI does not run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, bench, coverage, four-state reset simulation and mutants at both levels, the partition's flow through global placement with its stop checks and its floorplan and scan check, and the early constraint checks of both levels, side by side, each part logged under `build/ci/`. `.ci/run` calls it. |
| `make unit` | the four unit benches (resequencer, partition with the pointer crossing, BPI+ decryption, the top's buffer and registers), each run stopped after 600 s |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only lock,design,bench` (and `--only coverage`, `--only mutants`) at both levels |
| `make group-final`, `make top-final` | each level from RTL to its routed, ECO-mended database and GDS (OpenROAD-flow-scripts with the project's hooks). The top places and routes on the partition's abstract, written from its routed database (`make group-abstract`), so it can start while the partition's ECO rounds run; its ECO rounds and sign-off read the final views, and its first ECO round stops if the final abstract differs from that one |
| `make signoff` | both levels to GDS, the full sign-off command on each (`make signoff-group`, `make signoff-top`, with `--record`), the project's own reports and the hand-off views. A level's sign-off that passed leaves a stamp and runs again only when its databases or a committed source it judges change |
| `make release` | `signoff run --release` at both levels, against the record that the sign-off runs wrote, on what `make signoff` built and after its runs passed (`make release-group`, `make release-top`), each into its own folder |
| `make -j2 signoff release FLOW_THREADS=14 JOBS=8` | the whole build from a clean checkout in one call, as the tenth pass ran it on 15 cores and 48 GB: two jobs run the top's place and route beside the partition's ECO rounds and the partition's sign-off beside the top's ECO rounds. `FLOW_THREADS` is each flow call's thread count and `JOBS` each sign-off run's. About 6 hours (tenth pass, with its stop and restart); every call into the flow runs its own goals in order (`-j1`) |
| `make scan-shift`, `make scan-func-proof`, `make scan-shift-proof`, `make flat-timing`, `make gray-report`, `make clock-report`, `make ir-split`, `make xprop`, `make check-floorplan` | the project's own checks of the finished levels (the IR split reads the activity that the sign-off runs write) |
| `make power-classes`, `make ir-split-shift SHIFT_TOGGLE=0.5`, `make ir-strap-test` | sign-off's power of each level by class of cell; power and static IR with every chain shifting at 25 MHz at a stated toggle rate; the IR split with a strap set removed, which must read a higher drop (runs/power_shift.rst, runs/ir_reconcile.rst) |
| `make handoff` | GDS, netlist with every cell, SPEF per corner, constraint sets resolved to plain SDC per mode and corner, LEF with antenna values and Liberty (slow, typical, fast) of both levels and the Gray-bus report under `build/handoff/`, listed in `MANIFEST.tsv` with size, sha256, making target and commit; it first holds each abstract's pins and antenna values to its database (`make check-lef-pins`), the partition's Liberty to its netlist and SPEF (`make check-lib-timing`) and the resolved constraint sets to the source sets on every endpoint and port (`make check-handoff-sdc`) |
| `openroad -python -exit scripts/column_use.py --db DB --x X0 X1` | tracks, wire and the global router's use per layer in a column of a routed database (runs/metal3_column.rst) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make cases` | writes the bench's case files from the reference model |

Tools it needs, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with the `cryptography`
package, and `rumur` for `make model`. `build/` holds every result and is never committed. A stage is redone when the
content of its inputs changes, not their dates.

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/group`, `rtl/top` | wrappers (SRAMs, clock gate, clock mux, reset synchronizer, synchronizer), the partition, the top |
| `tb/` | the top-level testbench |
| `tests/cases/` | the bench's case files, written by `model/cases.py`, and `own_checks/`, which derives faulty inputs for the project's own checks; `tests/unit/` has unit benches, `tests/xprop/` the four-state reset simulation, `tests/mutants/` the proofs of the equivalent surviving mutants (`python3 tests/mutants/prove.py`) |
| `model/` | the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: settings by level and stage, hooks, trunk, scan, ECO |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, scan inputs in func and synchronizer stages in shift, flat timing, Gray buses, clocks, IR split and its strap test, power by class, column use, hand-off LEF pins and antenna values, Liberty timing and the resolved constraint sets |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
