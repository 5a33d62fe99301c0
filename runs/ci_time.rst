CI time
=======

CI runs ``.ci/run`` on a fresh clone, which installs what the checks use and
calls ``make ci``. The last dry run of the old ``make ci`` took 41.5 minutes
on an idle 15-core machine, with ``JOBS=8`` and every part one after another.
CI aims at 20 minutes.

Where the time went
-------------------

We timed each part alone in a fresh clone of commit fa067f1, at two threads
(``-j 2`` and ``FLOW_THREADS=2``), with the same empty-HOME environment as
the dry run. The machine was busy with other flow runs the whole time, and
its one-minute load average stayed between 10.6 and 19.4 on 15 cores. These
times are therefore longer than on an idle machine. The right column is the
dry run, read from the time stamps of its logs. Since that commit, the
inputs of CI have changed only in the top's functional constraints and in
entries of the sign-off configurations that these parts do not judge.

.. list-table::
   :header-rows: 1

   * - part
     - minutes at 2 threads, loaded
     - minutes in the dry run, 8 threads
   * - model self-test
     - 0.05
     - 0.06
   * - bench, partition
     - 0.72
     - 0.48
   * - bench, top
     - 0.74
     - 0.55
   * - four-state reset simulation (one thread)
     - 0.71
     - 0.72
   * - coverage, partition
     - 0.87
     - not in CI
   * - coverage, top
     - 0.89
     - not in CI
   * - partition synthesis
     - 3.34
     - 9.27 for these four rows
   * - partition floorplan
     - 1.30
     -
   * - partition global placement
     - 4.45
     -
   * - floorplan and scan check
     - 0.11
     -
   * - top synthesis
     - 1.06
     - 1.25
   * - early checks, partition
     - 1.73
     - 0.98
   * - early checks, top
     - 0.83
     - 0.55
   * - mutants, partition
     - 21.09
     - 9.57
   * - mutants, top
     - 37.67
     - 17.97
   * - total
     - 75.56
     - 41.5

The two mutant checks take two thirds of the dry run and more than three
quarters of our runs, and their logs show why. Each one first prepares the mutated design, and the longest step of that
is two Yosys passes that run side by side on one thread each. Only then do
the bench runs of every mutant spread over the cores.

.. list-table::
   :header-rows: 1

   * - mutants
     - preparation (min)
     - bench runs (min)
     - closing (min)
   * - top, 2 threads, loaded
     - 9.9
     - 27.7
     - 0.0
   * - top, dry run, 8 threads
     - 9.5
     - 6.8
     - 1.7
   * - partition, 2 threads, loaded
     - 3.2
     - 17.3
     - 0.7
   * - partition, dry run, 8 threads
     - 2.7
     - 5.6
     - 1.2

At the top, each of the two passes took 7.7 to 7.9 minutes and 7.2 GB
(``time: 461.24s``, ``MEM: 7155.77 MB peak`` and ``time: 474.98s``, ``MEM:
7250.62 MB peak``), so the top's mutants cannot finish in less than about
nine and a half minutes however many cores they get. Their bench runs come to
about 55 core-minutes in both runs, and they scale with the cores.

The flow does not scale. Global placement took 4:21 at two threads and 4:26
at eight (``CPU time: user 349.29`` and ``user 508.29`` in the two
``3_3_place_gp`` logs), and the partition's synthesis, floorplan and
placement together took 9.2 minutes here against 9.3 in the dry run.

What changed
------------

``make ci`` now runs its parts side by side. Each part is a target of its own
(``ci-top-mutants``, ``ci-flow`` and so on) that runs one make into
``build/ci/PART.log`` and prints one line with its time. A failing part
prints the last 60 lines of its log, and ``ci`` fails when any part fails or
does not run. The last line reads ``ci: N passed, N failed``. Coverage of both
levels is a new part, run as ``signoff run ... --only coverage`` with its
own ``--out`` folder, like the bench and the mutants. The partition's
synthesis is built once, and then its flow and the top's synthesis run side
by side. Each early check starts as soon as its own database or netlist is
ready.

.. list-table::
   :header-rows: 1

   * - part
     - cores
     - waits for
   * - mutants, top
     - 12
     -
   * - mutants, partition
     - 8
     -
   * - partition synthesis
     - 2
     -
   * - partition floorplan, global placement and check
     - 2
     - partition synthesis
   * - top synthesis
     - 1
     - partition synthesis
   * - early checks, partition
     - 2
     - partition flow
   * - early checks, top
     - 1
     - top synthesis
   * - bench and coverage, each level
     - 2 each
     -
   * - model self-test, four-state reset simulation
     - 1 each
     -

The shares add up to more than 15 on purpose. The top's mutants use two
cores for their first nine and a half minutes, and in that time the
partition's mutants run their benches on eight. The four Yosys passes of
the two mutant parts need about 18 GB together, of the machine's 48.

``.ci/run`` now also installs the Debian packages that the benches and the
flow call (make, g++, perl, util-linux for prlimit, coreutils, diffutils),
and installs cryptography through apt where pip refuses the system Python.

Estimate
--------

On an idle 15-core machine we expect the parts to end at about these times,
from the dry run's figures and the core-minutes above.

.. list-table::
   :header-rows: 1

   * - lane
     - ends after (min)
   * - short parts (bench, coverage, model self-test, reset simulation)
     - 2
   * - top synthesis and its early check
     - 5.2
   * - partition mutants: 2.7 + 45 core-minutes on 8 + 1.2
     - 9.5
   * - partition flow and its early check: 9.3 + 1.0
     - 10.3
   * - top mutants: 9.5 + 55 core-minutes on 12 + 1.7
     - 15.8

So CI should take about 16 minutes, and the top's mutants set that time. In
the first two minutes about 17 threads want the 15 cores, and the top's
bench runs may not scale quite linearly to 12. Together these may add a
minute or two, which gives 16 to 18 minutes.

Not yet checked
---------------

The new ``make ci`` has not been run end to end, and the estimate is still
to be measured on an idle machine of this kind, with ``time bash .ci/run``
in a fresh clone and CI's environment (an empty HOME and ``CI=true``). We
ran its parts in smaller groups instead, with one thread each on the same
loaded machine, and all passed.

.. list-table::
   :header-rows: 1

   * - parts run together
     - result
   * - partition synthesis, then its flow beside the top's synthesis, then both early checks
     - 5 passed in 12.2 minutes (229, 389 and 115 s along the partition's lane)
   * - bench of both levels
     - 2 passed, 67 and 71 s
   * - coverage of both levels
     - 2 passed, 72 and 76 s

A failing part was also tried, with a missing constraint file given to the
partition's synthesis. It printed its log's tail, the flow that waits for it
did not start, and ``ci`` ended with ``ci: 1 passed, 2 failed`` and exit code
2. The mutant parts were not run side by side with other parts. The lock
check had nothing to compare in our clone (N/A), as in the dry run.

End-to-end run
--------------

``.ci/run`` on a clean clone of commit f0b11ee, with an empty HOME
(``env -i`` with PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only),
finished with ``ci: 13 passed, 0 failed`` and exit code 0 in 18 minutes
26 seconds (153.9 minutes of user time). The top's DRC of the third pass
ran beside it on a few cores, so an idle machine may be a little faster.

.. list-table::
   :header-rows: 1

   * - part
     - seconds
   * - top mutants
     - 1,105
   * - partition mutants
     - 612
   * - partition flow to global placement
     - 550
   * - partition synthesis
     - 277
   * - early checks, partition / top
     - 141 / 107
   * - top synthesis
     - 105
   * - coverage, partition / top
     - 71 / 76
   * - bench, partition / top
     - 64 / 55
   * - four-state reset simulation
     - 60
   * - model self-test
     - 2

Fourth pass
-----------

A clean clone of 755ef93, run the same way while the top's functional ECO
round held 8 of the 15 cores, finished with ``ci: 13 passed, 0 failed`` and
exit code 0 in 1,318 seconds (22 minutes). The top's mutants, the longest
part, took 1,317 seconds against 1,105 before, which is the load of the
machine; no part was changed between the two runs but the hand-off and
proof targets, which CI does not run.

Two more clean clones ran the same way on an idle machine: 678b817 in
1,085 seconds and 00b7ae9 (with the new bench traffic) in 1,037 seconds
(17 minutes 17 seconds), both ``ci: 13 passed, 0 failed``. The top's
mutants took 1,036 seconds in the second.

Fifth pass
----------

The unit benches joined CI as a fourteenth part (``ci-unit``, ``make unit``
at JOBS=2). A clean clone of d2b736b, run the same way while the partition's
flow ran beside it on up to 14 threads, finished with ``ci: 14 passed, 0
failed`` and exit code 0 in 1,030 seconds (17 minutes 10 seconds, 141.5
minutes of user time).

.. list-table::
   :header-rows: 1

   * - part
     - seconds
   * - top mutants
     - 1,030
   * - partition mutants
     - 554
   * - partition flow to global placement
     - 481
   * - partition synthesis
     - 287
   * - unit benches
     - 158
   * - early checks, partition / top
     - 133 / 101
   * - top synthesis
     - 99
   * - coverage, partition / top
     - 74 / 79
   * - bench, partition / top
     - 66 / 69
   * - four-state reset simulation
     - 63
   * - model self-test
     - 4

A clean clone of 2320974 (the top's register drivers), run the same way
while the top's sign-off ran beside it on 10 cores, finished with ``ci: 14
passed, 0 failed`` in 22 minutes 50 seconds (152.4 minutes of user time).

Sixth pass
----------

A clean clone of 4331840 (the errors run's new case and the top's ECO
changes), run the same way under ``nice`` while the top's functional ECO
round ran beside it on 10 threads, finished with ``ci: 14 passed, 0 failed``
and exit code 0 in 20 minutes 29 seconds (139.7 minutes of user time). The
top's mutants took 1,227 seconds, the partition's 557, the partition's flow
to global placement 514, and the two bench parts 82 and 83.

Seventh pass
------------

A clean clone of cd4b218 (the flow settings rearranged, the top's electrical
round added), run the same way under ``nice`` while the top's electrical
ECO round ran on 10 threads and the clean-checkout build ran the
partition's ECO on 14, took 28 minutes 48 seconds and ended with 13 parts
passed and one failed. The top's mutants read 25 of 30 caught (83.3%,
against 85%): sign-off's Yosys proof, which had shown a survivor
(``u_reseq.sweep_timer`` never reset) equivalent in the top's sign-off of
the same design, had not finished after 15 minutes on that machine, so the
survivor counted. That part, run again alone in the same clone beside the
clean-checkout build, passed in 886 seconds with the proof finished. The
other parts took 1,231 seconds (partition mutants), 842 (partition flow to
global placement), 622 (partition synthesis) and under 330 each. No CI
input changed between cd4b218 and the commits after it but flow scripts
and records that CI does not run.

Eighth pass
-----------

A clean clone of 59f33be, on a new machine of the same kind, run the same
way (without ``nice``) while the clean-checkout build ran the partition's
synthesis, floorplan and placement on up to 14 threads, finished with ``ci:
14 passed, 0 failed`` and exit code 0 in 19 minutes 8 seconds (145.0 minutes
of user time). The top's mutants took 1,147 seconds, the partition's 666,
the partition's flow to global placement 565, its synthesis 316, the unit
benches 198 and every other part under 140.

Ninth pass
----------

A clean clone of 358819a (the commit that lets the top place on the routed
partition's abstract and stamps the sign-off runs; no CI input changed but
the Makefile, which now includes flow/signoff.mk), on a new machine of the
same kind, with an empty HOME and while the clean-checkout build ran the
partition's synthesis, placement and clock tree on up to 14 threads,
finished with ``ci: 14 passed, 0 failed`` and exit code 0 in 18 minutes 30
seconds (140.5 minutes of user time). The top's mutants took 1,109 seconds,
the partition's 511, the partition's flow to global placement 408, its
synthesis 208, the unit benches 139, the partition's early checks 128 and
every other part under 90.
