Eighth pass: the clean-checkout build on a new machine
=======================================================

The machine of the seventh pass was replaced, and with it every build
folder. We cloned commit 59f33be into an empty folder, pointed its
``build`` at an empty folder under /var/cache, and ran the clean-checkout
build from the start: ``make group-final group-views FLOW_THREADS=14``, then
``signoff run signoff/dsmac_group.toml -j 4`` (without ``--record``) beside
``make top-final FLOW_THREADS=14``. CI ran beside the first hour
(runs/ci_time.rst, eighth pass).

Partition
---------

The partition went from RTL to its views in 2 hours 30 minutes (09:16 to
11:46), one stage after another:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result, as the logs print it
   * - synthesis
     - 5
     -
   * - floorplan, placement, resizing, detailed placement
     - 14
     -
   * - clock tree
     - 3
     -
   * - global route
     - 6
     - 26 setup endpoints (26 buffers), 37 hold endpoints (34 buffers)
   * - detailed route and fill
     - 36
     - 0 violations, 0 antenna net or pin violations
   * - ECO, shift round
     - 20
     - 349 hold endpoints, 14 buffers
   * - ECO, functional round
     - 30
     - 50 setup endpoints, 58 cells sized, 116 hold endpoints, 103 hold
       buffers, 39 diodes
   * - ECO, last round, finishing, GDS and the six timing views
     - 35
     - one view a corner and mode, each in a session of its own

Each count above is the fifth pass's (runs/fifth_pass.rst), so the flow
repeats on a new machine with the thread count pinned.

Sign-off of the clean build's partition ran 6,782 seconds on 4 jobs beside
the top's flow and gave ``SIGNOFF PASS dsmac_group: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``. Its slack equals the
fifth pass's to the picosecond:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - +0.046 / +0.928 / +1.318
     - +0.294 / +0.174 / +0.030
   * - shift
     - +16.768 / +17.849 / +18.436
     - +0.141 / +0.104 / +0.021

Power 25.146 mW, 36,845 cells at synthesis, 2,591,000 um of wire. The lock
check read N/A since the clone has no locked limits beside it; the
project's copy in ``signoff/`` is what the run read.

Top
---

The top started at 11:46 on the partition's new views: synthesis 1 minute,
floorplan and placement 11, clock tree 5, global route 13 (59 setup
endpoints, 7 buffers; 115 hold endpoints, 14 buffers; 73 and 2 diodes;
3,978,100 um of wire), detailed route 66 minutes on 14 threads (0 antenna
violations). Its ECO shift round started at 13:21. With every stage on 14
threads, the top's layout is new: the top of the seventh pass (7c) had its
stages on 4, 8 and 10 threads and its ECO rounds at three commits, so
nothing of 7c is expected to repeat. The session ended before the top's
ECO rounds, its sign-off, the project's reports and the release; they are
still to run on this build.
