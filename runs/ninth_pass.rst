Ninth pass: the clean-checkout build in one session
===================================================

The machine of the eighth pass was replaced too, and with it every build
folder. One ``make signoff`` one stage after another takes longer than a
working session here (eighth pass: 2 h 30 min for the partition, 1 h 35 min
for the top up to its ECO rounds, 1 h 53 min for the partition's sign-off on
4 jobs, then the top's ECO rounds and sign-off), so the build could not end
on one machine. We found where the time went before changing anything: the
top waited for the partition's three ECO rounds and its finishing (85
minutes), which change neither the partition's pins, nor its outline, nor
the layers it routes on.

What changed (358819a)
----------------------

- The top now places, builds its tree and routes on the partition's
  abstract, written from the partition's routed database (``5_route.odb``)
  with sign-off's extraction of it (``make group-abstract``, in
  ``build/dsmac_group/abstract``). The top's ECO rounds, its finishing, its
  GDS and its sign-off read the final views as before. The first ECO round
  of the top compares the final LEF with the abstract's byte for byte and
  stops if they differ.
- A level's sign-off that passed leaves a stamp
  (``build/signoff/NAME.pass``) and runs again only when its databases or a
  committed source that it judges change (records, documents and the README
  aside). ``make signoff`` driven in several make calls then repeats no run
  that passed. ``make release-group`` and ``make release-top`` run each
  level's release after that level's sign-off passed.

How it ran
----------

We cloned 358819a (and pulled 2f8e4e5, a README change, before any top
stage) into an empty folder, pointed its ``build`` at an empty folder under
/var/cache and ran, with the thread count pinned at 14:

1. ``make group-final group-views FLOW_THREADS=14``;
2. beside it, once the partition was routed, ``make top-route
   FLOW_THREADS=14``, which wrote the abstract first;
3. once the partition's views were written, ``make signoff-group JOBS=8``
   beside ``make top-final FLOW_THREADS=14``;
4. then ``make signoff JOBS=8``, which found the partition's sign-off
   stamp, ran the top's sign-off, the project's reports and the hand-off;
5. then the release runs of both levels (below: the release targets as
   committed then stopped, and the fixed commands ran by hand).

Partition
---------

The partition went from RTL to its views in 2 hours 23 minutes (16:10 to
18:33), every count equal to the fifth and eighth passes': global route 26
setup endpoints (26 buffers) and 37 hold endpoints (34 buffers), 84 and 1
diodes; detailed route 33 minutes, 0 violations; ECO shift round 349 hold
endpoints, 14 buffers; functional round 50 setup and 116 hold endpoints,
103 hold buffers, 39 diodes; last round 10 setup and 21 hold endpoints, 20
hold buffers, 2 diodes. The abstract took 4 minutes (17:09 to 17:13) beside
the ECO shift round. The final LEF equals the abstract's (``cmp``).

Top
---

The top started at 17:13 on the abstract: synthesis 1.5 minutes, global
placement 7, clock tree 4.5, global route 11 (60 setup endpoints, 7
buffers; 137 hold endpoints, 8 buffers; 75 and 2 diodes; 3,969,381 um),
detailed route 49 minutes on 14 threads (3,407,209 um, 0 antenna
violations), done at 18:29, four minutes before the partition's views. Its
ECO rounds started at 18:33 on the final views.
The top's ECO rounds ran on the final views from 18:33 to 19:56: the shift
round (552 hold endpoints, 360 hold buffers), the functional round (203 SRAM
inputs given a driver by the pin, 17 weak drivers given a buffer, three
antenna rounds with 146, 18 and 1 diodes), the last setup round (19 setup
endpoints, 4 cells resized, 4 diodes) and the electrical round (5 nets over
their slew or capacitance limit: 4 drivers resized, 1 given a buffer; no
repeater, since no net was routed around the partitions this time, where
7c had 20). The top went from synthesis to its final database in 2 hours
43 minutes, 1 hour 24 minutes of it beside the partition.

Sign-off
--------

``make signoff-group JOBS=8`` (``signoff run signoff/dsmac_group.toml
--record -j 8``) ran from 18:34 to 19:35 beside the top's ECO rounds and gave
``SIGNOFF PASS dsmac_group: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record``. Its figures equal the fifth pass's, so
runs/signoff.csv did not change. The longest checks were DRC with the extra
rules (3,640 s), the RTL check (3,152 s), mutants (3,151 s), IR (3,028 s),
power (2,830 s) and gate simulation (2,537 s), side by side.

``make signoff JOBS=8`` found the partition's pass stamp and ran the top's
sign-off from 19:56 to 20:25: ``SIGNOFF PASS dsmac: 29 passed; not
applicable: lock, frozen, rebuilt, faults, record``, with ``levels`` passed on
the partition's run. The lock check reads N/A in a clone, which has no locked
limits beside it; the project's copy in ``signoff/`` is what the runs read.

.. list-table:: Worst slack (ns) of the clean-checkout build
   :header-rows: 1

   * - level, mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - partition, func
     - +0.046 / +0.928 / +1.318
     - +0.294 / +0.174 / +0.030
   * - partition, shift
     - +16.768 / +17.849 / +18.436
     - +0.141 / +0.104 / +0.021
   * - top, func
     - +0.053 / +1.642 / +2.420
     - +0.299 / +0.151 / +0.061
   * - top, shift
     - +18.531 / +20.483 / +21.558
     - +0.299 / +0.151 / +0.061

The top's worst setup path at slow runs from
``u_buffer/u_frame_queue/read_pointer[1]`` to the clock gate
``u_reseq/_6764_``; 7c had +0.132 ns. Its worst slew is 2.48 ns at
``wire16810/A`` against the 2.507 ns limit, its worst capacitance 293 fF at
``u_buffer/u_bank0/read_data[38]`` against 300 fF. Power 119.2 mW on the
workload, IR drop 0.082% (VDD) and 0.086% (VSS); cell area 613,715 um2,
3,470,553 um of wire, 0 router and DRC violations. The top's ``--record``
changed its row in runs/signoff.csv: setup slack 0.132 to 0.053 ns, hold
0.014 to 0.061 ns, power 118.9 to 119.2 mW, cell area 615,116 to 613,715
um2, wire 3,536,550 to 3,470,553 um.

Project reports and hand-off
----------------------------

``make signoff`` then ran ``make project-reports`` and ``make handoff`` on the
same databases (20:25 to about 21:14), each passing:

- ``make xprop``: XPROP PASS. ``make scan-shift``: PASS, partition 12 chains
  of 311 to 717 flops, top 60 chains of 145 to 717.
- ``make flat-timing``: func slow setup +0.046, hold +0.294; func fast setup
  +2.303, hold +0.061; shift slow setup +18.489, hold +0.293; shift fast setup
  +21.502, hold +0.061 ns; 0 unannotated nets, each PASS.
- ``make gray-report``: 32 buses, worst bit 0.472 ns, worst spread 0.150 ns
  at slow (0.195 and 0.061 ns at fast), 26 other synchronizers, 0 problems,
  PASS at both corners.
- ``make clock-report``: core and ctl 4.368 to 4.887 ns, skew 0.520 ns; each
  grp 1.425 to 1.568 ns, skew 0.143 ns; 531 port registers, worst 0.210 ns
  from their mean; PASS.
- ``make ir-split``: partition 0.068% (VDD) and 0.071% (VSS), top 0.082% and
  0.086%, together 0.150% and 0.157% against 3%; IR SPLIT PASS.
- ``make check-floorplan``: all targets met at both levels.
- ``make scan-func-proof`` and ``make scan-shift-proof``: PASS at both
  levels (12 and 60 scan inputs; 72 and 292 synchronizer stages).
- ``make handoff``: LEF pins of both levels against their databases (230
  and 511 pins, 0 faults); the partition's Liberty against its netlist and
  SPEF at each corner (114 arcs, worst difference 0.008 ns clock to output,
  0 faults); 32 files listed in ``MANIFEST.tsv``. The manifest names
  2f8e4e5 "modified" for every file, since the top's ``--record`` had by
  then rewritten runs/signoff.csv in the clone.

The make call ended without an error message after the hand-off; its exit
code was not kept, because we had stopped the driver script that waited on
it (below).

Release runs
------------

The first ``make release-group`` stopped at once: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``,
since the target passed ``--record`` with ``--release``. The fix (the
release targets without ``--record``) is at commit ee77728 in the project;
we did not pull it into the clone, since a change to a judged source would
have made the sign-off stamps run again, and ran the fixed commands by hand
in the clone:

- ``signoff run signoff/dsmac_group.toml --release -j 6 --out
  build/signoff/release_dsmac_group`` (19:36 to 20:12, beside the top's ECO
  rounds): ``SIGNOFF PASS dsmac_group: 29 passed; not applicable: lock,
  frozen, rebuilt, levels, faults``. At the partition's size the release
  leaves out the extra DRC rules, which the sign-off run above passed.
- ``signoff run signoff/dsmac.toml --release -j 6 --out
  build/signoff/release_dsmac`` (20:25 to 21:03, after the top's sign-off
  passed and wrote the record, beside the project reports): ``SIGNOFF PASS
  dsmac: 30 passed; not applicable: lock, frozen, rebuilt, faults``, its
  ``record`` check against the figures just written.

Time
----

From the empty build folder to the last report: 16:10 to 21:14, 5 hours 4
minutes, against more than a working session before. The partition took 2 h
23 min, the top 2 h 43 min from 17:13 (1 h 24 min of it beside the
partition), the partition's sign-off 61 minutes on 8 jobs beside the top's
ECO rounds, the top's sign-off 29 minutes on 8 jobs, the reports and the
hand-off 49 minutes. CI (runs/ci_time.rst, ninth pass) ran beside the
partition's first hour.

What was not run
----------------

A second clean build to show that the top repeats with the abstract (the
partition repeated three times). The typical corner in the project's
reports. The congestion map of the band's Metal3 column on this build.
