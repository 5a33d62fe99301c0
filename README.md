# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed partition: the channel buffer SRAM at the north edge, the key store at the southwest corner, the logic routed on Metal2 to Metal5 under the Metal5 and TopMetal1 grid](doc/images/dsmac_group_routed.png)

The partition (`dsmac_group`) is signed off: SIGNOFF PASS in modes func and shift at every corner, in the fourth pass
(runs/fourth_pass.rst). The top (`dsmac`) is not: its timing is met in both modes at every corner, but the `electrical`
check misses (180 ports wired straight to partition pins with no buffer of the top's own, and the slew at two SRAM data
inputs), and that item is open in `signoff/pending`. The figures below come from the fourth pass unless a row says
otherwise, built by the flow as committed at 3ac378f. The RTL is frozen at commit 047e45b ("Page pool counts a take one cycle
late"): no run of this stage called for an RTL change, and a later change needs a reason from a report, a review or a
failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding run).
"Sign-off" is `signoff run NAME.toml --record` with every check, as `make signoff-group` and `make signoff-top` run it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decryption, core cycles per 16-byte block | at most 44 | 42.88 | bench `workload` |
| Release, 64-bit words per cycle in a backlog | at least 1.0 | 1.000 | bench `workload` |
| Bench, ten runs at both levels | all pass, under 40 s | all pass; 19.7 s of simulation at the partition and 20.7 s at the top with this pass's new traffic | `make bench`, runs/mutant_survivors.rst |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 15 of 20 (75.0%) | partition sign-off, fourth pass |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 17 of 20 (85.0%) | top sign-off, fourth pass |
| Coverage, lines and branches | 90% each | partition 99.70% and 99.07%, top 97.83% and 96.28% | partition and top sign-off, fourth pass; `make coverage` |
| Resequencer protocol, Murphi | no error, under 5 min each | no error; 153,138 states in 26 s and 4,106,418 states in 212 s | `make model`, runs/murphi_models.rst |
| Partition size | synthesized logic cells at most 1.5 times the planned 36,000 | 33,027 logic cells (36,845 with buffers) at synthesis; sign-off's size check passes. The placed count is not held to the plan; the partition's cell area is 1.003 mm2 | partition sign-off, third pass |
| Top cells of its own (estimate) | 11,000 | 14,336 without buffers at synthesis, `DSID_CONTEXTS` = 8 | runs/abc_script.rst |
| Partition outline | 1.2:1 at 52%, die at most 1,950,000 um2 | die 1526.40 x 1273.86 um (1,944,420 um2), core 1516.8 x 1266.3 um | floorplan report, partition sign-off (goals pass) |
| Top outline | about 3.5:1, channels at most 30 um, die at most 11,140,000 um2 | die 6225.60 x 1784.16 um (11,107,466 um2), 3.49:1, channels 30 um | floorplan report, top sign-off (goals pass), fourth pass |
| Partition core tree | 1.7 to 2.2 ns from its pin | 1.749 to 2.028 ns behind the pin after four root pads (slow, sign-off's parasitics) | runs/third_pass.rst |
| Top trunk at the partition pins | 2.6 to 2.9 ns | 2.778 to 2.782 ns (2 delay cells at the root) | runs/third_pass.rst |
| Core and ctl sinks through the partitions | 4.3 to 5.1 ns, skew 0.8 ns | 4.305 to 4.731 ns, skew 0.426 ns; the ctl sinks, at 4.167 to 4.259 ns in the third pass, now stand behind three root pads of the top's ECO (slow, sign-off's parasitics) | `make clock-report`, fourth pass |
| grp sinks | at most 3.0 ns, skew 0.5 ns | 1.423 to 1.567 ns, skew 0.144 ns | `make clock-report`, fourth pass |
| Scan chains | at most 800 flops, no chain on a first stage | partition 12 chains of 311 to 717, top 12 of 145 to 430 | runs/scan_stitching.rst, `make check-floorplan` |
| Scan shift simulation | every chain flushed, 0 in every position | pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 35,738 flops | `make scan-shift`, fourth pass |
| Scan exceptions proved | no register reached by a scan input in func; no synchronizer stage read by another state element in shift | pass at both levels: 12 and 60 scan inputs against 8,126 and 37,236 state elements; 72 and 292 stages against 8,054 and 36,944 | `make scan-func-proof`, `make scan-shift-proof`, fourth pass |
| Four-state reset simulation | no control output unknown after reset | pass | `make xprop`, fourth pass |
| Gray buses, 32 of them | bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period | every bus met at both corners: worst bit 0.471 ns, worst spread 0.148 ns (slow), 0.194 and 0.061 ns (fast); first stages at least 7.383 ns against 6.250 ns on core | `make gray-report`, fourth pass (runs/gray_report.rst) |
| Flat timing through the partitions | no negative slack | func met at both corners: setup +0.071 ns, hold +0.290 ns (slow), setup +2.146 ns, hold +0.087 ns (fast). shift: hold -0.498 ns over 42 endpoints (slow) and -0.237 ns over 34 (fast), demod inputs into the partitions' ingest pin flops and four scan paths of `u_group3`, which hierarchical sign-off does not time in shift | `make flat-timing`, fourth pass |
| IR drop, split between the levels | 1.5% a level, 3% together | partition 0.067% (VDD) and 0.072% (VSS) at 25.11 mW, top 0.082% and 0.079% at 17.77 mW of its own (118.0 mW with its partitions), 0.149% and 0.151% together, all from the sign-off runs' workload activity; the top's figures equal sign-off's ir check | `make ir-split`, fourth pass |
| Partition sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the extra rules, LVS, antenna, electrical, crossings, equivalence, mutants, IR among them). func: setup +0.057 / +0.865 / +1.265, hold +0.297 / +0.180 / +0.098 (slow / typ / fast); shift: setup +16.760 / +17.845 / +18.445, hold +0.298 / +0.180 / +0.063 | partition sign-off, fourth pass |
| Top sign-off, func and shift | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass (DRC with the main rules, LVS, levels, antenna, grid, IR, crossings, constrained, equivalence, mutants, coverage among them); `electrical` open. func: setup +0.092 / +1.540 / +2.321, hold +0.290 / +0.154 / +0.087; shift: setup +18.316 / +20.384 / +21.563, hold +0.290 / +0.154 / +0.087 (slow / typ / fast) | top sign-off, fourth pass |
| CI (`.ci/run` on a clean clone) | under 180 minutes, aim 20 | 17 min 17 s (1,037 s), 13 parts side by side, all pass, on a clean clone of 00b7ae9 | runs/ci_time.rst, fourth pass |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the constraints of both levels
and modes, scan chains stitched by location at both levels with the shift simulation and the proofs of both scan
exceptions (`make scan-func-proof`, `make scan-shift-proof`), the partition's clock tree and the top's designed trunk,
routing with no overflow and no router violation, antenna repair, fill and GDS at both levels, the timing ECO on
sign-off's parasitics at both levels, and the hand-off (`make handoff`, with its view checks). The partition is signed
off. The top meets timing in both modes at every corner, and its Gray buses, clock windows and flat functional timing
are within their limits. Each own check has been seen to fail on a faulty input (runs/own_checks.rst,
runs/flat_constraints.rst, runs/ir_reconcile.rst, runs/scan_func_proof.rst).

Open (every sign-off miss is a row in `signoff/pending` with its figure; runs/fourth_pass.rst has the fourth pass):

- Top `electrical`: 180 ports (the 176 demod inputs and the four group resets) run straight to the partition pins with
  no buffer of the top's own. The partitions fill the north edge, so no row stands between those pins and the
  partition pins; buffers placed by the ECO were legalized into the band, up to 1,327 um away (HPWL +15%), and that run
  was dropped. A strip of rows along the north edge is the fix, and it needs the top's floorplan again.
- Top `electrical`: slew of 2.002 and 1.91 ns at bank 1's `A_DIN[29]` and `A_DIN[27]` (limit 0.595 ns). The last ECO
  round's `repair_design` counted the antenna diodes as fanout and put a `sg13g2_buf_1` on 840 um of wire, which its
  session saw without parasitics (EST-0027).
- Flat timing in shift: hold -0.498 ns (slow) and -0.237 ns (fast) on demod inputs into the partitions' ingest pin
  flops and a few scan paths of `u_group3`. In shift the top carries `scan_clk` to the partitions' pins as a plain net
  with repair buffers, so their grp roots arrive late; the partition views carry no `scan_clk` arcs and hierarchical
  sign-off does not see these paths. Whether the demod inputs carry a hold requirement in shift at all (the scan muxes
  deselect them) is not settled; a false path would need a proof first (runs/flat_constraints.rst).
- ECO sessions: a round's new nets have no parasitics in its own session (EST-0027), and with both corners loaded the
  generated ctl clock mixes them, so the top's rounds read setup and hold at ctl registers that one corner a session
  does not find. The top's last round now loads the slow corner alone; its earlier rounds still load both.
- Stages not run again: the top's stages up to detailed routing are the third pass's, built with the views on ideal
  clocks and the functional constraints before commit f0b11ee. Only its ECO rounds ran again. A `make` from a clean
  checkout runs everything from synthesis, and that has not been done for these figures.
- Surviving mutants (runs/mutant_survivors.rst). Of the partition's nine in the fourth pass's draw, new traffic catches
  four; two are equivalent, one the interface leaves undefined, one is seen only with `scan_clk` running and one sits on a
  partition port the top does not read. Of the top's seven, new traffic catches two; one needs a core reset while a key
  write is in flight, which the testbench cannot start, and four are the survivors already listed in
  tests/cases/README.rst. The sign-off figures above come from the runs before the new traffic.
- An error on byte 3 of a transport packet (the continuity counter) differs between the reference model and the RTL;
  no bench run sends one (tests/cases/README.rst, "Not covered").
- Check weaknesses found by probes: the IR split did not change when the Metal5 straps or the Metal1 rails of one net
  were removed from the database (runs/ir_reconcile.rst); the reasons are not traced.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench, coverage, four-state reset simulation and mutants at both levels, the partition's flow through global placement with its stop checks and its floorplan and scan check, and the early constraint checks of both levels, side by side, each part logged under `build/ci/`. `.ci/run` calls it. |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only lock,design,bench` (and `--only coverage`, `--only mutants`) at both levels |
| `make group-final`, `make top-final` | each level from RTL to its routed, ECO-mended database and GDS (OpenROAD-flow-scripts with the project's hooks) |
| `make signoff` | both levels to GDS, the full sign-off command on each, the project's own reports and the hand-off views |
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
