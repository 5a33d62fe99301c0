# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed top: the four partitions in a row along the north, the logic band and the SRAM row of the top below them](doc/images/dsmac_routed.png)

**Release 1.0 (tag `v1.0`): both levels are signed off.** One clean-checkout build (a clone of commit 2f8e4e5 in an
empty build folder, driven by the targets of `make signoff` on 14 threads, ninth pass, runs/ninth_pass.rst) gave
SIGNOFF PASS for the partition (`dsmac_group`) and for the top (`dsmac`) in modes func and shift at the slow, typical
and fast corners, and every own report passed on the same databases (scan shift, four-state reset simulation, flat
timing, Gray buses, clocks, IR split, floorplan check, both scan proofs); `make handoff` wrote the views and checked
them. The release runs (`signoff run --release`) then passed at both levels: 29 checks at the partition and 30 at the
top. The build took 5 hours 4 minutes from the empty folder, because the top now places and routes on the partition's
abstract written from its routed database and starts beside the partition's ECO rounds. Between 2f8e4e5 and `v1.0`
only records, documents, the record of sign-off's figures (runs/signoff.csv) and the flags of `make release` changed,
so a build of `v1.0` runs the same stages. The figures below come from that build unless they name another run. The
RTL is frozen at commit 047e45b ("Page pool counts a take one cycle late").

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
| Core and ctl sinks through the partitions | 4.3 to 5.1 ns, skew 0.8 ns | 4.368 to 4.887 ns, skew 0.520 ns; the ECO pads `core_clk` twice ahead of the root mux; 531 port registers, worst 0.210 ns from their mean | `make clock-report`, ninth pass |
| grp sinks | at most 3.0 ns, skew 0.5 ns | 1.425 to 1.568 ns, skew 0.143 ns | `make clock-report`, ninth pass |
| Scan chains | at most 800 flops, no chain on a first stage | partition 12 chains of 311 to 717, top 12 of 145 to 430 | runs/scan_stitching.rst, `make check-floorplan`, fifth pass |
| Scan shift simulation | every chain flushed, 0 in every position | pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 145 to 717 flops, 35,738 in all | `make scan-shift`, ninth pass |
| Scan exceptions proved | no register reached by a scan input in func; no synchronizer stage read by another state element in shift | pass at both levels: 12 and 60 scan inputs against 8,126 and 37,236 state elements; 72 and 292 stages against 8,054 and 36,944 | `make scan-func-proof`, `make scan-shift-proof`, ninth pass |
| Four-state reset simulation | no control output unknown after reset | pass | `make xprop`, ninth pass |
| Gray buses, 32 of them | bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period | every bus met at both corners: worst bit 0.472 ns, worst spread 0.150 ns (slow), 0.195 and 0.061 ns (fast); 26 other synchronizers, no problem | `make gray-report`, ninth pass; runs/gray_report.rst |
| Flat timing through the partitions | no negative slack | func: setup +0.046 ns and hold +0.294 ns (slow), setup +2.303 ns and hold +0.061 ns (fast). shift: setup +18.489 ns and hold +0.293 ns (slow), setup +21.502 ns and hold +0.061 ns (fast) | `make flat-timing`, ninth pass |
| IR drop, split between the levels | 1.5% a level, 3% together | partition 0.068% (VDD) and 0.071% (VSS) at 25.15 mW, top 0.082% and 0.086% at 119.2 mW with its partitions, 0.150% and 0.157% together, all from the sign-off runs' workload activity | `make ir-split`, ninth pass |
| Partition sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 28 checks (DRC with the extra rules, LVS, antenna, electrical, crossings, equivalence, gate simulation, mutants, IR among them); release run 29 checks. func: setup +0.046 / +0.928 / +1.318, hold +0.294 / +0.174 / +0.030 (slow / typ / fast); shift: setup +16.768 / +17.849 / +18.436, hold +0.141 / +0.104 / +0.021. The same to the picosecond as the fifth and eighth passes | partition sign-off and release, ninth pass |
| Top sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the main rules, LVS, levels, antenna, electrical, grid, IR, crossings, equivalence, gate simulation, mutants, coverage, clocks among them); release run 30 checks with the record. func: setup +0.053 / +1.642 / +2.420, hold +0.299 / +0.151 / +0.061; shift: setup +18.531 / +20.483 / +21.558, hold +0.299 / +0.151 / +0.061 (slow / typ / fast). Worst slew 2.48 of 2.507 ns at a wire buffer's input, worst capacitance 293 of 300 fF | top sign-off and release, ninth pass |
| CI (`.ci/run` on a clean clone) | under 180 minutes, aim 20 | 18 min 30 s, 14 parts side by side, all pass, on a clean clone of 358819a with an empty HOME, beside the partition's flow on 14 threads (ninth pass); 19 min 8 s on a clone of 59f33be (eighth pass). A clone of cd4b218 beside two flow runs (24 threads) took 28 min 48 s, and its top mutants failed once when sign-off's equivalence proof timed out under that load; alone they passed in 886 s | runs/ci_time.rst, seventh to ninth passes |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the unit benches, the
constraints of both levels and modes, scan chains stitched by location at both levels with the shift simulation and the
proofs of both scan exceptions (`make scan-func-proof`, `make scan-shift-proof`), the partition's clock tree, the top's
designed trunk and its `scan_clk` line, the strip of rows that gives each north port a buffer of the top's own, routing
with no overflow and no router violation, antenna repair, fill and GDS at both levels, the timing ECO on sign-off's
parasitics at both levels, the top's electrical round on the finished wires, and the hand-off scripts (`make handoff`,
with its view checks), the clean-checkout build with `make signoff` and the release runs of both levels (release 1.0).
Both levels are signed off on the databases of that build. Each own check has been seen to fail on a faulty input (runs/own_checks.rst,
runs/flat_constraints.rst, runs/ir_reconcile.rst, runs/scan_func_proof.rst).

Open (runs/ninth_pass.rst has the build of release 1.0; runs/seventh_pass.rst and runs/sixth_pass.rst the passes
before it):

- Repeatability of the top: the partition repeated its layout to the picosecond in three clean builds, the top on the
  abstract only once; a second clean build was not run. The top's worst setup slack is +0.053 ns at slow (7c: +0.132
  ns) and its worst slew 2.48 ns against 2.507 ns, so little margin stands between a rebuild and a miss.
- The band's Metal3 column: in the seventh pass's route Metal3 was full across the logic band from x 2360 to 2630 um
  (above the reorder window's SRAM and the gap in the SRAM row), and the functional ECO round's incremental global route
  sent 21 nets around the partitions. In the ninth pass's build no net went round and the electrical round placed no
  repeater; the congestion of that column on this build was not measured, and a floorplan with more horizontal room
  there was not tried.
- Top setup is met after the three recorded attempts of the fifth and sixth passes (drivers by far-load registers, and
  a `sg13g2_buf_8` behind every weak driver on paths within 0.1 and 0.5 ns of failing). The clock window is met with
  two pads ahead of the core root mux, and the shift port skew with the ctl pads placed ahead of them.
- The first `make release-group` of the ninth pass stopped with SIGNOFF ERROR, since the target passed `--record` with
  `--release`; the fixed commands ran by hand in the build's clone (runs/ninth_pass.rst), and `make release` has not run
  as committed since.
- ECO sessions: a round's new nets have no parasitics in its own session (EST-0027), and with both corners loaded the
  generated ctl clock mixes them, so the top's first two rounds read setup and hold at ctl registers that one corner a
  session does not find. The functional round's repair also swaps pins, whose nets then lose their parasitics in the
  session; its reading is the one that missed the fifth pass's setup paths.
- Surviving mutants (runs/mutant_survivors.rst). Of the partition's nine in the fourth pass's draw, new traffic catches
  four, and the fifth pass's sign-off shows the other five; two are equivalent, one the interface leaves undefined, one
  is seen only with `scan_clk` running and one sits on a partition port the top does not read. Of the top's seven, new
  traffic catches two; one needs a core reset while a key write is in flight, which the testbench cannot start, and four
  are the survivors already listed in tests/cases/README.rst.
- Check weaknesses: the IR split did not change when the Metal5 straps or the Metal1 rails of one net were removed from
  the database (runs/ir_reconcile.rst); the reasons are not traced. The unit benches were each seen to fail on one fault
  planted by hand, not on a drawn set (runs/own_checks.rst). The resequencer's synthesis table in the Resequencer
  chapter now comes from `make reseq-synth` (runs/reseq_synthesis.rst); its figures are estimates without placement or
  wire load.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, bench, coverage, four-state reset simulation and mutants at both levels, the partition's flow through global placement with its stop checks and its floorplan and scan check, and the early constraint checks of both levels, side by side, each part logged under `build/ci/`. `.ci/run` calls it. |
| `make unit` | the four unit benches (resequencer, partition with the pointer crossing, BPI+ decryption, the top's buffer and registers), each run stopped after 600 s |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only lock,design,bench` (and `--only coverage`, `--only mutants`) at both levels |
| `make group-final`, `make top-final` | each level from RTL to its routed, ECO-mended database and GDS (OpenROAD-flow-scripts with the project's hooks). The top places and routes on the partition's abstract, written from its routed database (`make group-abstract`), so it can start while the partition's ECO rounds run; its ECO rounds and sign-off read the final views, and its first ECO round stops if the final abstract differs from that one |
| `make signoff` | both levels to GDS, the full sign-off command on each (`make signoff-group`, `make signoff-top`, with `--record`), the project's own reports and the hand-off views. A level's sign-off that passed leaves a stamp and runs again only when its databases or a committed source it judges change |
| `make release` | `signoff run --release` at both levels, against the record that the sign-off runs wrote, on what `make signoff` built and after its runs passed (`make release-group`, `make release-top`), each into its own folder |
| `make scan-shift`, `make scan-func-proof`, `make scan-shift-proof`, `make flat-timing`, `make gray-report`, `make clock-report`, `make ir-split`, `make xprop`, `make check-floorplan` | the project's own checks of the finished levels (the IR split reads the activity that the sign-off runs write) |
| `make handoff` | GDS, netlist with every cell, SPEF per corner, SDC by mode, LEF and Liberty (slow, typical, fast) of both levels and the Gray-bus report under `build/handoff/`, listed in `MANIFEST.tsv` with size, sha256, making target and commit; it first holds each abstract's pins to its database (`make check-lef-pins`) and the partition's Liberty to its netlist and SPEF (`make check-lib-timing`) |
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
| `tests/cases/` | the bench's case files, written by `model/cases.py`, and `own_checks/`, which derives faulty inputs for the project's own checks; `tests/unit/` has unit benches, `tests/xprop/` the four-state reset simulation |
| `model/` | the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: settings by level and stage, hooks, trunk, scan, ECO |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, scan inputs in func and synchronizer stages in shift, flat timing, Gray buses, clocks, IR split, hand-off LEF pins and Liberty timing |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
