# balabac-dsmac

balabac-dsmac is the DOCSIS 3.0 downstream deframer and bonding resequencer of a cable modem SoC, built in IHP SG13G2 for
a 120 MHz core clock. Sixteen downstream channels arrive in four groups of four. Each group has a hardened partition
(`dsmac_group`) that finds the MPEG transport packets, rebuilds the MAC frames, decrypts them (BPI+, DES-CBC and
AES-128-CBC with residual-block and runt handling) and checks their CRC-32. The top (`dsmac`) stores the frames of all
groups in a 16 KB pool of pages, puts every bonded DSID back into sequence order, and hands the frames to the host on a
64-bit AXI4-Stream port. Software programs DSIDs, SAIDs and keys over AXI4-Lite.

![Routed top (tenth pass): the four partitions along the north, the logic band and SRAM row below](doc/images/dsmac_routed.png)

**Release 1.0.1 is commit 7d04445.** Both levels gave SIGNOFF PASS on its build against the limits of that time
(eleventh pass, [runs/eleventh_pass.rst](runs/eleventh_pass.rst)). The locked limits now also carry power goals, which
it misses, so against today's limits the block is not signed off. The RTL is frozen at commit 047e45b. One change followed, at bfc9546: the ctl divider is assigned so that RTL simulation captures core state at a ctl edge as the hardware does, and the synthesized netlist is unchanged ([runs/ctl_capture.rst](runs/ctl_capture.rst)).
[runs/history.rst](runs/history.rst) summarizes every pass and keeps the full results by target.

| Release | Commit | Build | What changed since the release before |
|---|---|---|---|
| 1.0 | 55f99fa | ninth pass: clean clone of 2f8e4e5, `make signoff` driven in four make calls, release runs of both levels (runs/ninth_pass.rst) | first release |
| 1.0.1 candidate (not released) | d757489 | tenth pass: clean clone of e8295e5 with `make -j2 signoff release`, restarted on 7ed8a44; the top's GDS merge and a last hold round ran by hand (runs/tenth_pass.rst). SIGNOFF PASS at both levels; clock report FAIL (ctl sinks at 5.112 ns) | flow calls safe under `make -j`; antenna values in both abstracts and no blanket diodes at the top; a last hold round of the top at fast alone; hand-off SDC resolved per corner with its check; power by class and in shift, shift IR; the IR split's strap test; tests for the surviving mutants; the band's Metal3 column measured |
| 1.0.1 | 7d04445 | eleventh pass: `make -j2 signoff release` on 4b8e35d in the tenth pass's clone and build, the top's last antenna step and finishing by hand on 7d04445, then the top's sign-off, release run, reports and hand-off on 7d04445 (runs/eleventh_pass.rst) | everything of the candidate; the ctl divider's other loads behind a buffer (ctl sinks back under the 5.1 ns cap); antenna rounds after the top's last hold round |

No tag is made: a release is named by its commit here. The commits after 7d04445 change the clock trees of both levels (1f7f5e9) and their reports, the build stamps (9005c2a), the top's core pads (96a4b28), the ctl divider and a comment in the partition's shift constraints (bfc9546), the top's electrical round (fb2ec04), and add the current-density report and unit benches and probes; the rest are records, documents, the locked limits and the pending list.

## Targets

Limits are the specification's (requirements and locked limits of the [partition](signoff/dsmac_group.limits.toml)
and [top](signoff/dsmac.limits.toml)), at the slow corner unless stated. `signoff run` carries `--record`, as `make
signoff` runs it. The eleventh pass ran the partition's on 4b8e35d, whose partition 7d04445 keeps.

| Target | Limit | Release 1.0.1 | Run |
|---|---|---|---|
| Timing, partition: core 120 MHz, grp 55.6 MHz, shift 25 MHz | slack ≥ 0, func and shift, every corner | setup +0.046 ns, hold +0.021 ns (shift, fast) | eleventh pass, `signoff run signoff/dsmac_group.toml` |
| Timing, top: also ctl 60 MHz | the same | setup +0.147 ns, hold +0.024 ns (fast) | eleventh pass, `signoff run signoff/dsmac.toml` |
| Flat timing through the partitions | no negative slack | setup +0.046 ns, hold +0.024 ns (fast) | eleventh pass, `make flat-timing` |
| Core and ctl insertion | 4.3 (ours) to 5.1 ns, skew ≤ 0.8 ns | 4.563 to 5.006 ns, skew 0.444 ns | eleventh pass, `make clock-report` |
| Group insertion | ≤ 3.0 ns, skew ≤ 0.5 ns | 1.425 to 1.568 ns, skew 0.143 ns | eleventh pass, `make clock-report` |
| Gray pointer buses, 32 | bit ≤ 6.0 ns, spread ≤ 1.0 ns | worst bit 0.472 ns, spread 0.150 ns | eleventh pass, `make gray-report` |
| Static IR drop | ≤ 3% a rail, 1.5% a level | 0.149% (VDD), 0.157% (VSS) together | eleventh pass, `make ir-split` |
| **Power, partition** | **≤ 19.0 mW** | **25.146 mW, missed** (new tree, signed off, not released: 17.851 mW) | eleventh pass (fourteenth pass), `signoff run signoff/dsmac_group.toml` |
| **Power, top with partitions** | **≤ 92.0 mW** | **119.26 mW, missed** (new trees, signed off, not released: 86.113 mW) | eleventh pass (fourteenth pass), `signoff run signoff/dsmac.toml` |
| Die area, partition and top | ≤ 1,950,000 and 11,140,000 um2 | 1,944,420 and 11,107,466 um2 | eleventh pass, both `signoff run` |
| Outline | top about 3.5:1, channels ≤ 30 um | 3.49:1, channels 30 um | tenth pass, `make check-floorplan` |
| Synthesized cells, partition and top | ≤ 1.5 × 36,000 and 1.5 × 22,000 | 36,845 and 16,306 | eleventh pass, both `signoff run` |
| Decryption; output | ≤ 44 cycles a block; ≥ 1.0 word a cycle | 42.88; 1.000 | eleventh pass, bench `workload` in `signoff run` |

Release 1.0.1 misses both power goals, because its clock trees were built of `sg13g2_buf_16` throughout. The trees of
both levels are redesigned for release 1.1 ([doc/clock_trees.rst](doc/clock_trees.rst), run record
[Clock network power](runs/clock_power.rst)). On the new tree the partition drew 17.862 mW at sign-off in the twelfth
pass ([runs/twelfth_pass.rst](runs/twelfth_pass.rst)). The thirteenth pass built commit bfc9546 on the new trees with
one `make -j2 signoff release` from an empty folder ([runs/thirteenth_pass.rst](runs/thirteenth_pass.rst)). There the
partition gave SIGNOFF PASS at 17.851 mW and passed its release run. The top drew 86.113 mW against its 92.0 mW goal
and sign-off's goals check passed, but the top's sign-off failed its electrical check on one pin (`wire16862/X`,
600.8 fF against 600 fF at the slow corner, both modes). The top's electrical round takes every driver above 90% of
its capacitance limit to the next size. The fourteenth pass built commit fb2ec04 with one `make -j2 signoff`
from an empty folder ([runs/fourteenth_pass.rst](runs/fourteenth_pass.rst)): SIGNOFF PASS at both levels, the
partition at 17.851 mW and the top with its partitions at 86.113 mW, the top's worst capacitance 267.1 fF of 300, and
every project report and the hand-off passed. A repeat from a clean clone of aab80c9, with sign-off's lock check, gave
SIGNOFF PASS at both levels with the same figures. The release runs were not run, so release 1.1 is not made.
[signoff/pending](signoff/pending) lists no item: neither power goal is carried there as open.

## Building and testing

```
make -j2 signoff release FLOW_THREADS=14 JOBS=8
```

builds both levels from a clean checkout, signs them off, writes the reports and hand-off, and runs the release bars.
`FLOW_THREADS` is each flow call's thread count and `JOBS` each sign-off run's. It took about 6 hours on 15 cores
(tenth pass); `make -j2 signoff` alone took 2 h 36 min on another 15-core machine (fourteenth pass). [doc/flow.rst](doc/flow.rst) describes every command, the folders and the stamps.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, unit benches, bench, coverage, four-state reset simulation and mutants at both levels, the partition's flow through global placement with its stop checks and its floorplan and scan check, and the early constraint checks of both levels, side by side, each part logged under `build/ci/`. `.ci/run` calls it. |

Tools it needs, all installed on the build machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with the `cryptography`
package, and `rumur` for `make model`. `build/` holds every result and is never committed. A stage is redone when the
content of its inputs changes, not their dates.

## Open

Details are in [doc/flow.rst](doc/flow.rst) (Open items) and [doc/integration.rst](doc/integration.rst) (Status).

- Power: both levels meet their goals and give SIGNOFF PASS on the new trees (fourteenth pass: 17.851 and 86.113 mW); `signoff/pending` lists no item.
- Release 1.1 is not made: the top's release run has not run on the new trees (the partition's passed in the thirteenth pass).
- The top's electrical round still reads its slew misses from OpenSTA's `-violators` report, which left out the 0.8 fF capacitance miss of the thirteenth pass, so a slew miss as small may be left too; slew passes at sign-off (fourteenth pass).
- The partitions' core sinks spread 0.44 ns where they spread 0.31; the top's core pads now centre the clock window (tested on release 1.0.1's input only).
- Top hold at fast (+0.024 ns in release 1.0.1) rests on a last ECO round at fast alone.
- Build stamps name files relative to the checkout and each ECO round has its own; shown with stand-ins for the tools, not yet on a real build.
- The band's Metal3 column leaves the global router 9 of 686 tracks (release 1.0.1); the twelfth pass's top route has no overflow, Metal3 at 31.8%.
- Top setup and the clock window are met after three recorded attempts.
- ECO sessions see no parasitics on a round's new nets (EST-0027) or swapped pins.
- Surviving mutants: three at the partition and four at the top, each proved or explained.
- Weaknesses of the reference model, shift power (stated toggle rate, typical corner only), abstracts' metal, unit benches and resequencer estimates.
- Current density is judged on the supply grids only, at the workload's average power (worst ratio 0.171 on release 1.0.1).
