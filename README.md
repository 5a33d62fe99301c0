# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed partition: the channel buffer SRAM at the north edge, the key store at the southwest corner, the logic routed on Metal2 to Metal5 under the Metal5 and TopMetal1 grid](doc/images/dsmac_group_routed.png)

The design is not signed off. Both levels are routed, streamed to GDS and run through the full sign-off command in modes
func and shift; the misses are listed in `signoff/pending` and below. The RTL is frozen at commit 047e45b ("Page pool
counts a take one cycle late"): no run of this stage called for an RTL change, and a later change needs a reason from a
report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding run).
"Sign-off" is `make signoff-group` or `make signoff-top` (`signoff run` with every check).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decryption, core cycles per 16-byte block | at most 44 | 42.88 | bench `workload` |
| Release, 64-bit words per cycle in a backlog | at least 1.0 | 1.000 | bench `workload` |
| Bench, ten runs at both levels | all pass, under 40 s | all pass, 14.9 s (top) and 16.2 s (partition) | `make bench` |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | `make mutants` |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `make mutants` |
| Coverage, lines and branches | 90% each | partition 99.19% and 98.50%, top 97.56% and 95.98% | `signoff run --only coverage` |
| Resequencer protocol, Murphi | no error, under 5 min each | 153,138 states in 27 s and 4,106,418 states in 174 s | `make model` |
| Partition cells (placed-cell estimate) | 18,000 | 33,027 without buffers at synthesis (36,845 with), 45,338 placed | runs/abc_script.rst, partition sign-off, second pass |
| Top cells of its own (estimate) | 11,000 | 14,336 without buffers at synthesis, `DSID_CONTEXTS` = 8 | runs/abc_script.rst |
| Partition outline | 1.2:1 at 52% | die 1526.40 x 1273.86 um (1.944 mm2), core 1516.8 x 1266.3 um, 51.8% placed | floorplan report |
| Top outline | about 3.5:1, channels at most 30 um | die 6225.60 x 1784.16 um (11.108 mm2), 3.49:1, channels 30 um | floorplan report |
| Partition core tree | 1.7 to 2.2 ns from its pin | 1.724 to 1.995 ns behind the pin after four root pads in the ECO (slow, flow extraction); sign-off mean 1.963 ns with the constraints' driving cell | runs/second_pass.rst, partition sign-off |
| Top trunk at the partition pins | 2.6 to 2.9 ns | 2.703 to 2.708 ns | runs/top_clock_trunk.rst |
| Core and ctl sinks through the partitions | 4.3 to 5.1 ns, skew 0.8 ns | 4.308 to 4.755 ns, skew 0.446 ns (slow, sign-off parasitics, after the partition's root pads); port registers at most 0.185 ns from their clock's mean | `make clock-report`, second pass |
| grp sinks | at most 3.0 ns, skew 0.5 ns | 1.434 to 1.600 ns, skew 0.145 ns | `make clock-report`, second pass |
| Scan chains | at most 800 flops, no chain on a first stage | partition 12 chains of 311 to 717, top 12 of 145 to 430 | runs/scan_stitching.rst |
| Scan shift simulation | every chain flushed, 0 in every position | pass: partition 12 chains, 7,787 flops; top 60 chains through the four partitions, 35,738 flops | `make scan-shift` on the final netlists |
| Four-state reset simulation | no control output unknown after reset | pass | `make xprop` |
| Gray buses, 32 of them | bit at most 6.0 ns, spread at most 1.0 ns, first stage 75% of the period | every bit at most 2.343 ns and every first stage met; spread 1.462 to 2.008 ns on write pointer 0 in all four partitions at the slow corner (bit 6, a chain end) | `make gray-report`, second pass |
| Flat timing through the partitions | no negative slack | func slow: setup -2.018 ns over 24 endpoints (scan inputs across the die), hold +0.125 ns; func fast: setup +1.785 ns, hold +0.010 ns; shift: hold -1.374 ns (slow, 157 endpoints) and -0.807 ns (fast), the worst from a Gray pointer flop to its synchronizer's first stage, which the partition's shift constraints leave out of hold and the flat run, reading the top's, does not; the report's completeness check also fails (no setup endpoint of core in func) | `make flat-timing`, second pass |
| IR drop, split between the levels | 1.5% a level, 3% together | partition VDD 1.350%, VSS 1.512%; top 0.176% and 0.177%; sums 1.526% and 1.689% (own analysis, default activity, 101.6 mW a partition) | `make ir-split` |
| Partition sign-off, func and shift | SIGNOFF PASS | FAIL: setup -0.155 ns on one AES path (slow, 8 endpoints), one SRAM address slew 0.632 ns against 0.595 ns; 26 checks pass, DRC with the extra rules and LVS among them; antenna, port buffers and shift hold now pass (their pending rows were still listed, which the run also counts) | partition sign-off, second pass (runs/second_pass.rst) |
| Top sign-off, func and shift | SIGNOFF PASS | FAIL, 22 checks pass (DRC main rules and LVS clean among them): setup -2.325 ns on scan inputs, output setup -0.066 ns (m_axis_tlast), 53 antenna nets (no antenna round in the top's ECO), scan_mode slew 9.2 ns, trunk cells untied (grid, ir), crossings at the partitions' reset pins (`tool:`), levels (the partition's FAIL); hold met in both modes | top sign-off, second pass (runs/second_pass.rst) |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table, the Murphi models, the reference model, the RTL of both
levels at full size, the testbench with its mutant and coverage bars met at both levels, the constraints of both levels
and modes, scan chains stitched by location at both levels with the shift simulation, the partition's clock tree and the
top's designed trunk, routing with no overflow and no router violation, antenna repair, fill and GDS at both levels, the
timing ECO stage (two rounds, shift hold then func) at both levels, and the hand-off views. In the second pass the core
and ctl insertion window (4.308 to 4.755 ns, skew 0.446 ns), hold in both modes at both levels, the partition's antenna
ratios and port buffers, and the top's DRC (main rules) and LVS passed.

Open (every sign-off miss is a row in `signoff/pending` with its figure; runs/second_pass.rst has the second pass):

- Partition sign-off (second pass): setup -0.155 ns on one AES path at the slow corner (the ECO's 0.3 ns margin on
  nominal extraction was not enough for sign-off's maximum RC), and one SRAM address pin's slew, 0.632 ns against
  0.595 ns. Antenna, port buffers and shift-mode hold now pass; the run still listed their old pending rows, which
  counts as a failure, so its verdict line reads FAIL. It was not run again after the rows were removed.
- Top sign-off (second pass, first with its ECO): FAIL with 22 checks passing, DRC (main rules) and LVS clean. Setup
  -2.325 ns at the slow corner on the scan inputs (their 4.167 ns functional budget does not reach across the die),
  output setup -0.066 ns on `m_axis_tlast`, and `levels` (the partition's FAIL). The extra DRC rules are left out at
  the top, as a release leaves them out above 10,000 cells; the partitions run them.
- Crossings at the top: the check takes the partitions' reset pins (core and grp) for no flip-flop (`tool:` rows; each
  partition's own crossings check passes).
- The top's trunk cells were not tied to the grid: `global_connect` leaves dont_touch cells alone. The ECO and the
  trunk stage now release them for the connection (committed after the second pass; not yet run), which also lets the
  ir check count them.
- The top's ECO took no antenna round (the router stalled after the first round's diodes), so 53 nets break the ratio,
  and `scan_mode` runs unbuffered across the die (slew up to 9.2 ns on its antenna diodes).
- Gray buses: bit 6 of write pointer 0, the last flop of a partition chain ahead of `scan_out[11]`, still reads 1.797
  to 2.343 ns against about 0.35 ns for its neighbours at the slow corner (spread 1.462 to 2.008 ns, second pass).
  The ECO's port step found a hold buffer of the shift round at that port and added no buffer of its own; whether the
  flop still drives the long wire is not yet traced.
- Flat timing: scan inputs across the die (func setup -2.018 ns); in shift mode the flat run reads only the top's
  constraints and times the partitions' Gray pointers into their first synchronizer stages, which the partition's
  shift constraints leave out of hold (-1.374 ns); its completeness check fails on the core clock in func.
- IR split: not run again in this pass; the first pass read 1.512% on the partition's VSS against its 1.5% share.
- The top's placed database has one flop 0.24 um inside the reorder window SRAM's 10 um keep-out (`make
  check-floorplan`, second pass).
- Size. Both levels come out at more than twice their placed-cell estimates (listed under Size in the specification).
  The partition places 45,338 cells against the locked ceiling of 36,000.
- An error on the first or second byte of a transport packet is not defined by the interface; the RTL counts the
  packet as uncorrectable and the reference model drops it, so no bench run sends one.
- A clean run of `.ci/run` took 41.5 minutes on this machine (dry run on a fresh clone), over the 20 minutes aimed at;
  the top's mutants take most of it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench, four-state reset simulation and mutants at both levels, the partition's flow through global placement with its stop checks and its floorplan and scan check, and the early constraint checks of both levels. `.ci/run` calls it. |
| `make bench`, `make mutants` | `signoff run --only lock,design,bench` (and `--only mutants`) at both levels |
| `make group-final`, `make top-final` | each level from RTL to its routed, ECO-mended database and GDS (OpenROAD-flow-scripts with the project's hooks) |
| `make signoff` | both levels to GDS, the full sign-off command on each, the project's own reports and the hand-off views |
| `make scan-shift`, `make flat-timing`, `make gray-report`, `make clock-report`, `make ir-split`, `make xprop`, `make check-floorplan` | the project's own checks of the finished levels |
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
| `tests/cases/` | the bench's case files, written by `model/cases.py`; `tests/unit/` has unit benches, `tests/xprop/` the four-state reset simulation |
| `model/` | the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow: settings by level and stage, hooks, trunk, scan, ECO |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, flat timing, Gray buses, clocks, IR split |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
