# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed partition: the channel buffer SRAM at the north edge, the key store at the southwest corner, the logic routed on Metal2 to Metal5 under the Metal5 and TopMetal1 grid](doc/images/dsmac_group_routed.png)

The design is not signed off. Both levels are routed, streamed to GDS and run through the full sign-off command in modes
func and shift; the misses are listed in `signoff/pending` and below. The figures below come from the third pass
(runs/third_pass.rst), built by the flow at commit e44967e. The RTL is frozen at commit 047e45b ("Page pool counts a
take one cycle late"): no run of this stage called for an RTL change, and a later change needs a reason from a report, a
review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding run).
"Sign-off" is `signoff run NAME.toml --record` with every check, as `make signoff-group` and `make signoff-top` run it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decryption, core cycles per 16-byte block | at most 44 | 42.88 | bench `workload` |
| Release, 64-bit words per cycle in a backlog | at least 1.0 | 1.000 | bench `workload` |
| Bench, ten runs at both levels | all pass, under 40 s | all pass, 17.5 s (top) and 17.0 s (partition) | `make bench`, runs/interface_early_byte_error.rst |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 15 of 20 (75.0%) | partition sign-off, third pass |
| Mutants, top | 26 of 30, 14 of 20 | pass | top sign-off, third pass |
| Coverage, lines and branches | 90% each | partition 99.70% and 99.07%; top passes | partition and top sign-off, third pass; `make coverage` |
| Resequencer protocol, Murphi | no error, under 5 min each | 153,138 states in 27 s and 4,106,418 states in 174 s | `make model` |
| Partition size | synthesized logic cells at most 1.5 times the planned 36,000 | 33,027 logic cells (36,845 with buffers) at synthesis; sign-off's size check passes. The placed count is not held to the plan; the partition's cell area is 1.003 mm2 | partition sign-off, third pass |
| Top cells of its own (estimate) | 11,000 | 14,336 without buffers at synthesis, `DSID_CONTEXTS` = 8 | runs/abc_script.rst |
| Partition outline | 1.2:1 at 52%, die at most 1,950,000 um2 | die 1526.40 x 1273.86 um (1,944,420 um2), core 1516.8 x 1266.3 um | floorplan report, partition sign-off (goals pass) |
| Top outline | about 3.5:1, channels at most 30 um, die at most 11,140,000 um2 | die 6225.60 x 1784.16 um (11.108 mm2), 3.49:1, channels 30 um | floorplan report, top sign-off |
| Partition core tree | 1.7 to 2.2 ns from its pin | 1.749 to 2.028 ns behind the pin after four root pads (slow, sign-off's parasitics) | runs/third_pass.rst |
| Top trunk at the partition pins | 2.6 to 2.9 ns | 2.778 to 2.782 ns (2 delay cells at the root) | runs/third_pass.rst |
| Core and ctl sinks through the partitions | 4.3 to 5.1 ns, skew 0.8 ns | 4.167 to 4.715 ns, skew 0.548 ns: a miss, since the ctl registers behind the gated tap of `u_registers` arrive at 4.167 to 4.259 ns, where the trunk stage had them at 4.671 to 4.750 ns on placement estimates; core sinks 4.300 to 4.715 ns (slow, sign-off's parasitics) | `make clock-report`, third pass |
| grp sinks | at most 3.0 ns, skew 0.5 ns | 1.421 to 1.565 ns, skew 0.144 ns | `make clock-report`, third pass |
| Scan chains | at most 800 flops, no chain on a first stage | partition 12 chains of 311 to 717, top 12 of 145 to 430 | runs/scan_stitching.rst, `make check-floorplan` |
| Scan shift simulation | every chain flushed, 0 in every position | pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 35,738 flops | `make scan-shift`, third pass |
| Scan inputs in func | no register reached with scan_en and scan_mode low | pass at both levels (12 and 60 scan inputs, 8,126 and 37,236 state elements) | `make scan-func-proof`, third pass |
| Four-state reset simulation | no control output unknown after reset | pass | `make xprop`, third pass |
| Gray buses, 32 of them | bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period | every first stage met; bit 6 of write pointer 0 arrives at 1.791 to 2.331 ns against about 0.35 ns for its neighbours (slow), spread 1.456 to 1.995 ns, a miss in all four partitions. Cause: the ECO buffered the chain end at `scan_out[11]` with `insert_buffer -net`, which moved the first stage behind the port buffer at the die edge | `make gray-report`, third pass |
| Flat timing through the partitions | no negative slack | func slow: setup -0.692 ns over 183 endpoints (13 `scan_out` outputs of the partitions' chains, 169 core registers at down to -0.564 ns and one ctl register at -0.071 ns, which the top's sign-off with the partition views passes), hold +0.164 ns; func fast: setup +1.957 ns, hold -0.002 ns (1 endpoint); shift: hold -1.453 ns (slow, 89 endpoints) and -0.481 ns (fast, 105), the demod inputs into the partitions' ingest pin flops, whose hold the partition views leave untimed in shift (the top holds `grp*_clk` low) | `make flat-timing`, third pass |
| IR drop, split between the levels | 1.5% a level, 3% together | partition 0.067% (VDD) and 0.072% (VSS) at 25.11 mW of workload activity, equal to sign-off's ir check; the top's share not yet figured (the split waits for the top's sign-off report) | `make ir-split`, third pass |
| Partition sign-off, func and shift | SIGNOFF PASS | FAIL, 28 checks pass (DRC with the extra rules, LVS, antenna, electrical, crossings, equivalence, mutants, IR among them); setup -0.043 ns at the slow corner over 2 endpoints. func: setup -0.043 / +0.875 / +1.270, hold +0.299 / +0.178 / +0.098 (slow / typ / fast); shift: setup +16.766 / +17.847 / +18.446, hold +0.299 / +0.178 / +0.046 | partition sign-off, third pass |
| Top sign-off, func and shift | SIGNOFF PASS | FAIL. Timing met in both modes at every corner: func setup +0.072 / +1.533 / +2.349, hold +0.298 / +0.136 / +0.059; shift setup +15.361 / +18.553 / +20.361, hold +0.298 / +0.136 / +0.059 (slow / typ / fast). Grid, IR, antenna, crossings, clocks, sdc, exceptions, equivalence, RTL match, gate simulation, mutants, coverage and power pass. Misses: electrical (180 unbuffered demod ports, slew 3.125 ns on partition antenna diodes, 481.9 fF on one buffer), constrained (the grp chains' scan inputs), lvs (the partition is not signed off), levels, and the stale pending row for setup. The top's DRC (main rules) had not finished when these figures were written. | top sign-off, third pass |
| CI (`.ci/run` on a clean clone) | under 180 minutes, aim 20 | 18 min 26 s, 13 parts side by side, all pass (41.5 minutes one after another in the second pass) | runs/ci_time.rst, clean clone of f0b11ee |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the constraints of both levels
and modes, scan chains stitched by location at both levels with the shift simulation and the func-mode proof, the
partition's clock tree and the top's designed trunk, routing with no overflow and no router violation, antenna repair,
fill and GDS at both levels, the timing ECO stage on sign-off's parasitics at both levels, and the hand-off views. In the
third pass the partition passes every sign-off check but setup (DRC with its extra rules and LVS among them); the top's
grid, antenna, crossings and slack pass; the crossings `tool:` rows are gone; the IR split reads sign-off's activity and
resistances. Each own check has been seen to fail on a faulty input (runs/own_checks.rst, runs/flat_constraints.rst,
runs/ir_reconcile.rst, runs/scan_func_proof.rst).

Open (every sign-off miss is a row in `signoff/pending` with its figure; runs/third_pass.rst has the third pass):

- Partition sign-off: setup -0.043 ns at the slow corner over 2 endpoints (DES result into `result_data[64]`, a
  `sg13g2_buf_1` from placement driving 73.6 fF to the register). This is the third attempt at the partition's setup
  (first: a margin on nominal extraction, -0.155 ns; second: repair on sign-off's parasitics, -0.083 ns; third: a
  sizing round on the finished wires, -0.043 ns). Each round's estimate read 0.14 ns better than sign-off after its
  own reroute, because its session gives the nets it changes no parasitics (EST-0027). The `result_data` registers
  stand far from the AES and DES logic that feeds them; the next step is placement, not a margin.
- Top sign-off: timing met in both modes at every corner (setup +0.072 ns, hold +0.059 ns at the worst), grid, IR,
  antenna and crossings pass. Misses: `electrical` (180 demod ports with no buffer of their own in front of the
  partition pins; slew up to 3.125 ns on 11 partition antenna diodes and 481.9 fF on one repair buffer, which appeared
  after the ECO's reroute and diodes), `constrained` (the grp chains' scan inputs cut in every mode; the constraints
  are mended at commit f0b11ee, not yet run), `lvs` (the partition is not signed off, so its layout is not taken as
  clean) and `levels`.
- Flat timing: func slow setup -0.692 ns and shift hold -1.453 ns, where the hierarchical sign-off passes. The partition
  views time the demod inputs against `grp_clk`, which the top holds low in shift, so the top's ECO never saw the
  ingest flops' hold in shift; the func setup gap between the views and the flat netlists is not traced yet.
- Gray buses: bit 6 of write pointer 0 (spread up to 1.995 ns). The ECO's port buffer on `scan_out[11]` took over the
  first stage's load too (`insert_buffer -net` moves every load of the net); an output port needs a buffer that drives
  the port alone.
- IR split: partition 0.067% (VDD) and 0.072% (VSS) at 25.11 mW of workload activity, equal to sign-off's ir check; the top's share is not yet figured, since the split waits for the top's sign-off report, whose run had not ended (the second pass's top read 0.080% and 0.070% on the same basis, runs/ir_reconcile.rst)
- The ECO's estimate after each reroute: setup lost 0.14 ns at the partition after every round, and the top's
  electrical misses appeared after its reroute. A last look at the finished wires before each round ends would show
  it; the partition's setup round does this for setup only.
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
| `make scan-shift`, `make scan-func-proof`, `make flat-timing`, `make gray-report`, `make clock-report`, `make ir-split`, `make xprop`, `make check-floorplan` | the project's own checks of the finished levels (the IR split reads the activity that the sign-off runs write) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and Liberty (slow, typical, fast) of both levels under `build/handoff/` |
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
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, scan inputs in func, flat timing, Gray buses, clocks, IR split |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
