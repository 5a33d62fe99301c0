# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Top after detailed placement: four partitions along the north edge, the SRAM row along the south edge, the top's logic in the band between](doc/images/dsmac_placed.png)

The design is not signed off. This state of the repository is the trial netlist: specification, protocol models,
reference model, full RTL and testbench, constraints, and both levels placed on their designed floorplans. Clock trees,
routing, GDS and the full sign-off run come next.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per deciding run).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decryption, core cycles per 16-byte block | at most 44 | 42.88 | bench `workload`, `signoff run signoff/dsmac_group.toml --only bench` |
| Release, 64-bit words per cycle in a backlog | at least 1.0 | 1.000 | bench `workload`, same run |
| Bench, ten runs at both levels | all pass, under 40 s | all pass, 21 to 43 s | `--only lock,design,bench` at both levels |
| Mutants, partition | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | `--only mutants`, signoff/dsmac_group.toml |
| Mutants, top | 26 of 30, 14 of 20 | 24 of 30, 16 of 20 (open) | `--only mutants`, signoff/dsmac.toml |
| Resequencer protocol, Murphi | no error, under 5 min each | message model 153,138 states in 27 s, pipeline model 4,106,418 states in 174 s | `make model` |
| Partition cells (placed-cell estimate) | 18,000 | 33,027 without buffers at synthesis (36,845 with); 40,510 at the first synthesis | runs/abc_script.rst, runs/partition_first_synthesis.rst |
| Top cells of its own (estimate) | 11,000 | 14,336 without buffers at synthesis (16,306 with), `DSID_CONTEXTS` = 8 | runs/abc_script.rst |
| Partition outline | 1.2:1 at 52% | 1516.8 x 1266.3 um, 1.198:1, 51.8% | `make flow-ci` (floorplan report and check) |
| Top outline | about 3.5:1, channels at most 30 um | 6216.0 x 1776.6 um, 3.50:1, channels 30 um, logic band 301 um at 19.8% | top floorplan report |
| Partition placed setup, slow corner, core reg-to-reg | no worse than -0.42 ns | -0.071 ns | runs/abc_script.rst |
| Partition placed setup, grp | no worse than -0.9 ns | +10.62 ns | runs/abc_script.rst |
| Top placed setup, core reg-to-reg | no worse than -0.42 ns | +0.319 ns | runs/abc_script.rst |

## What is closed and what is open

Closed: the specification and interface (doc/), the review table with every finding and its covering run, the two Murphi
models, the Python reference model, the RTL of both levels at full size, the testbench (all ten runs pass at both levels,
with both throughput goals met), the constraints of both levels and modes, and both levels placed with scan flops, clock
gates, 5% OCV and the clocks' uncertainty.

Open:

- Size. Both levels come out at more than twice their placed-cell estimates (listed under Size in the specification).
  The outlines are sized from the measured area, as the review asked.
- Top mutants: 24 of 30 over all modules against a bar of 26 (signoff/pending).
- The scan enable is left free in the flow so that shift paths are repaired. The functional constraints then give it
  input delays on both core and grp, so the 6.0 ns crossing bound between them applies to it and it fails by
  construction (partition -5.31 ns, top -16.44 ns into the partitions' pins). Sign-off holds it at 0 in mode func; the
  constraints must keep the crossing bound off the enable.
- A clean run of `.ci/run` takes about 46 minutes on this machine, over the 20 minutes aimed at; the top's mutants take
  22 minutes of it.
- Clock trees, routing, antenna repair, fill, GDS, the full sign-off run, scan stitching and the scan shift simulation,
  coverage and the project's own scripts for flat timing, Gray buses, clocks and IR drop belong to the next stage.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, bench and mutants at both levels, the partition's flow through global placement with its stop checks, the early constraint checks of both levels, and the floorplan and scan check. `.ci/run` calls it. |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make group-place`, `make top-place` | the flow of each level through detailed placement (OpenROAD-flow-scripts with the project's hooks) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make cases` | writes the bench's case files from the reference model |

Tools it needs, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, the IHP SG13G2 PDK
(`$PDK_ROOT`), Python 3 with the `cryptography` package, and `rumur` for `make model`. `build/` holds every result and is
never committed.

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/group`, `rtl/top` | wrappers (SRAMs, clock gate, clock mux, reset synchronizer, synchronizer), the partition, the top |
| `tb/` | the top-level testbench |
| `tests/cases/` | the bench's case files, written by `model/cases.py`; `tests/unit/` has unit benches |
| `model/` | the reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | the implementation flow and the floorplan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
