Build flow
==========

The block is built by make in two levels. The partition ``dsmac_group`` goes from RTL to its routed, ECO-mended
database and GDS in OpenROAD-flow-scripts with the project's hooks. The top ``dsmac`` places, builds its clock tree
and routes on the partition's abstract, written from the partition's routed database (``make group-abstract``), so it
can start while the partition's ECO rounds run. The top's ECO rounds and its sign-off read the partition's final views,
and its first ECO round stops if the final abstract differs from that one. Every result goes under ``build/``, which is
never committed.

Full build
----------

One call builds both levels from a clean checkout, runs sign-off and the project's own reports on each, writes the
hand-off views and runs the release bars:

.. code-block:: text

   make -j2 signoff release FLOW_THREADS=14 JOBS=8

``FLOW_THREADS`` is each flow call's thread count and ``JOBS`` each sign-off run's (both default to 8). With two jobs,
make runs the top's place and route beside the partition's ECO rounds and the partition's sign-off beside the top's ECO
rounds. Every call into the flow runs its own goals in order (``-j1``), because the job server once ran the synthesis
goals of one call side by side and stopped the build.

.. list-table:: Builds of the releases
   :header-rows: 1

   * - Build
     - How it ran
     - Time
   * - Release 1.0 (ninth pass)
     - clean clone of 2f8e4e5, ``make signoff`` driven in four make calls on 14 threads, release runs by hand
     - 5 h 4 min: the partition 2 h 23 min, the top 2 h 43 min (1 h 24 min of it beside the partition), the
       partition's sign-off 61 min on 8 jobs, the top's 29 min, the reports and hand-off 49 min
   * - 1.0.1 candidate (tenth pass)
     - the call above on a clean clone of e8295e5, stopped and restarted on 7ed8a44, on 15 cores and 48 GB
     - about 6 hours with its stop and restart; the partition's RTL to views 2 h 22 min
   * - Release 1.0.1 (eleventh pass)
     - the call above on 4b8e35d in the tenth pass's clone and build folder, then one step and the finishing by hand
       on 7d04445
     - 08:44 to 13:55; the top's ECO rounds 2 h 19 min

The run records *Ninth pass*, *Tenth pass* and *Eleventh pass* give each stage's time.

Stamps
~~~~~~

A stage is redone when the content of its inputs changes, not their dates. The stamps in ``build/stamps`` hold
checksums of the checkout's files by their path in the checkout, and each ECO round has a stamp of its own on its
scripts, constraints and settings (Build chapter). In release 1.0.1 the stamps held the checkout's full path, so a
build folder served only the clone that wrote it, and one stamp covered every ECO round of the top, so a change to
``flow/eco_top.mk`` reran all of them (2 h 19 min in the eleventh pass). The new scheme was tested with stand-ins for
the tools, not yet on a real build.

A level's sign-off that passed leaves a stamp (``build/signoff/NAME.pass``) and runs again only when its databases or
a committed source it judges change. Records, documents and the README are not judged, so ``make signoff`` driven in
several make calls repeats no run that passed.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: model self-test, unit benches, bench, coverage, four-state reset simulation and mutants at
       both levels, the partition's flow through global placement with its stop checks and its floorplan and scan
       check, and the early constraint checks of both levels, side by side, each part logged under ``build/ci/``.
       ``.ci/run`` calls it.
   * - ``make unit``
     - the four unit benches (resequencer, partition with the pointer crossing, BPI+ decryption, the top's buffer and
       registers), each run stopped after 600 s
   * - ``make bench``, ``make coverage``, ``make mutants``
     - ``signoff run --only lock,design,bench`` (and ``--only coverage``, ``--only mutants``) at both levels
   * - ``make group-final``, ``make top-final``
     - each level from RTL to its routed, ECO-mended database and GDS (OpenROAD-flow-scripts with the project's
       hooks). The top places and routes on the partition's abstract, written from its routed database (``make
       group-abstract``), so it can start while the partition's ECO rounds run; its ECO rounds and sign-off read the
       final views, and its first ECO round stops if the final abstract differs from that one
   * - ``make signoff``
     - both levels to GDS, the full sign-off command on each (``make signoff-group``, ``make signoff-top``, with
       ``--record``), the project's own reports and the hand-off views. A level's sign-off that passed leaves a stamp
       and runs again only when its databases or a committed source it judges change
   * - ``make release``
     - ``signoff run --release`` at both levels, against the record that the sign-off runs wrote, on what ``make
       signoff`` built and after its runs passed (``make release-group``, ``make release-top``), each into its own
       folder
   * - ``make -j2 signoff release FLOW_THREADS=14 JOBS=8``
     - the whole build from a clean checkout in one call, as the tenth pass ran it on 15 cores and 48 GB: two jobs run
       the top's place and route beside the partition's ECO rounds and the partition's sign-off beside the top's ECO
       rounds. ``FLOW_THREADS`` is each flow call's thread count and ``JOBS`` each sign-off run's. About 6 hours
       (tenth pass, with its stop and restart); every call into the flow runs its own goals in order (``-j1``)
   * - ``make scan-shift``, ``make scan-func-proof``, ``make scan-shift-proof``, ``make flat-timing``, ``make
       gray-report``, ``make clock-report``, ``make ir-split``, ``make xprop``, ``make check-floorplan``
     - the project's own checks of the finished levels (the IR split reads the activity that the sign-off runs write)
   * - ``make power-classes``, ``make ir-split-shift SHIFT_TOGGLE=0.5``, ``make ir-strap-test``
     - sign-off's power of each level by class of cell; power and static IR with every chain shifting at 25 MHz at a
       stated toggle rate; the IR split with a strap set removed, which must read a higher drop (run records *Power
       by class, and power and IR drop in scan shift* and *IR split reconciled with sign-off's ir check*)
   * - ``make tree-report``, ``make current-density``
     - each level's clock trees after the tree stage, one session a corner: insertion and skew at slow, clock-pin
       slew at typical, cells by kind, size and level, the clock network's power by class, setup and hold (Clock
       trees chapter, run record *Clock network power*); DC current density of both levels' supply grids from
       sign-off's IR currents against the technology LEF (run record *Current density on the supply grids*)
   * - ``make handoff``
     - GDS, netlist with every cell, SPEF per corner, constraint sets resolved to plain SDC per mode and corner, LEF
       with antenna values and Liberty (slow, typical, fast) of both levels and the Gray-bus report under
       ``build/handoff/``, listed in ``MANIFEST.tsv`` with size, sha256, making target and commit; it first holds
       each abstract's pins and antenna values to its database (``make check-lef-pins``), the partition's Liberty to
       its netlist and SPEF (``make check-lib-timing``) and the resolved constraint sets to the source sets on every
       endpoint and port (``make check-handoff-sdc``)
   * - ``openroad -python -exit scripts/column_use.py --db DB --x X0 X1``
     - tracks, wire and the global router's use per layer in a column of a routed database (run record *Top, the
       band's Metal3 column on release 1.0*)
   * - ``make model``
     - the Murphi models (needs the Debian package ``rumur``; outside CI)
   * - ``make cases``
     - writes the bench's case files from the reference model

Tools
-----

Tools it needs, all installed on the build machine: the ``signoff`` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts (``$FLOW_HOME``), OpenSTA, Yosys with read_slang, Verilator
5, Icarus Verilog, KLayout's Python module (``$PYTHON_EXE``), the IHP SG13G2 PDK (``$PDK_ROOT``), Python 3 with the
``cryptography`` package, and ``rumur`` for ``make model``.

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/common``, ``rtl/group``, ``rtl/top``
     - wrappers (SRAMs, clock gate, clock mux, reset synchronizer, synchronizer), the partition, the top
   * - ``tb/``
     - the top-level testbench
   * - ``tests/cases/``
     - the bench's case files, written by ``model/cases.py``, and ``own_checks/``, which derives faulty inputs for
       the project's own checks; ``tests/unit/`` has unit benches, ``tests/xprop/`` the four-state reset simulation,
       ``tests/mutants/`` the proofs of the equivalent surviving mutants (``python3 tests/mutants/prove.py``)
   * - ``model/``
     - the reference model; ``model/murphi/`` the protocol models
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - the implementation flow: settings by level and stage, hooks, trunk, scan, ECO
   * - ``scripts/``
     - the project's own checks: floorplan and scan targets, scan shift, scan inputs in func and synchronizer stages
       in shift, flat timing, Gray buses, clocks, IR split and its strap test, power by class, column use, hand-off
       LEF pins and antenna values, Liberty timing and the resolved constraint sets
   * - ``signoff/``
     - sign-off configurations, the locked limits and the open items
   * - ``doc/``
     - specification, interface, integration notes, review table, build flow
   * - ``runs/``
     - run table, run records and the pass history

CI
--

CI runs ``.ci/run`` on a clean clone with an empty HOME, which installs what the checks use and calls ``make ci``. It
must end within 180 minutes and aims at 20.

.. list-table:: CI on a clean clone
   :header-rows: 1

   * - Clone
     - Load beside it
     - Result
   * - 358819a (ninth pass)
     - the partition's flow on 14 threads
     - 18 min 30 s, 14 parts side by side, all pass
   * - 59f33be (eighth pass)
     - the partition's flow on up to 14 threads
     - 19 min 8 s, all pass
   * - cd4b218 (seventh pass)
     - two flow runs (24 threads)
     - 28 min 48 s; the top's mutants failed once when sign-off's equivalence proof timed out under that load, and
       alone they passed in 886 s
   * - 7ed8a44
     - the top's ECO rounds and the partition's release run
     - 21 min 54 s, 13 of 14 parts passed; the top's mutants read 25 of 30 (below)

The run record *CI time* has the time of every part.

Open items
----------

These are the open items at release 1.0.1, brought up to date with the fourteenth pass. The run records *Eleventh pass*, *Tenth pass* and *Ninth pass* hold the
builds of release 1.0.1, of its candidate and of release 1.0.

Power goals
   The locked limits carry power goals on the bench's workload at the typical corner: at most 19.0 mW for
   ``dsmac_group`` and at most 92.0 mW for ``dsmac`` with its four partitions. Release 1.0.1 drew 25.146 mW and
   119.26 mW, because both levels' clock trees were built of ``sg13g2_buf_16``. On the redesigned trees the
   fourteenth pass, one ``make -j2 signoff`` from an empty folder on fb2ec04, gave SIGNOFF PASS at both levels with
   17.851 mW for the partition and 86.113 mW for the top with its partitions, and its project reports and hand-off
   passed (run record *Fourteenth pass*). ``signoff/pending`` lists no item.

Release 1.1
   Not made. The top's release run has not run on the new trees; the partition's passed in the thirteenth pass.

The electrical round's slew list
   The top's electrical round takes its slew misses from OpenSTA's ``report_check_types -violators``, which leaves out
   a miss as small as 0.8 fF of capacitance that its full listing marks as violated (run record *Fourteenth pass*).
   Capacitance is read from the full listing with a 10% margin; slew is not, so a slew miss of that smallness would
   be left to sign-off. Sign-off's slew items pass at every corner in the fourteenth pass.

Top hold at fast
   The top's ECO rounds load both corners, and ``at_mean_arrival`` then picks another reference register for the port
   budgets than sign-off picks at fast alone. A last round at fast alone mends what they leave, with the longest delay
   cells barred since it cannot see setup at slow. The top's fast hold slack is +0.024 ns in release 1.0.1 and
   +0.037 ns in the fourteenth pass, its slow setup +0.147 and +0.125 ns.

The build of 7d04445
   Make built the top's ECO stages and ran both levels' sign-off and the partition's release run on 4b8e35d, in the
   tenth pass's clone and build folder. The antenna rounds after the last hold round, which 7d04445 adds, and the
   finishing then ran by hand with the recipe's commands, and the top's sign-off, release run, reports and hand-off
   ran on 7d04445 (run record *Eleventh pass*). In that scheme a change to ``flow/eco_top.mk`` reran every ECO round
   of the top (2 h 19 min), and a build folder served only the clone that wrote it. The stamps now name files relative
   to the checkout and each round has its own (Stamps, above), tested with stand-ins only. Both levels were built from an empty
   folder by one make call in the thirteenth pass, on bfc9546, as far as the top's failed sign-off, and in the
   fourteenth pass through sign-off, reports and hand-off (that call started on e81f27b and its clone moved to fb2ec04
   before any stage read a changed file).

The band's Metal3 column
   The routed wires leave 184 of 681 Metal3 tracks free at the fullest line (x 2588.4 um) on the 1.0.1 candidate and
   198 on release 1.0, but the global router, which holds back 30% of Metal3, has only 9 of 686 left there on both,
   with no overflow. On the candidate the electrical round placed 9 repeaters on nets that the ECO rounds' incremental
   routes had sent around the partitions (none on release 1.0). An ECO that needs more than about 26 new east-west
   tracks there will send nets round again. A lower Metal3 adjustment or a floorplan with more horizontal room there
   was not tried (run record *Top, the band's Metal3 column on release 1.0*).

Top setup and the clock window
   Top setup is met after the three recorded attempts of the fifth and sixth passes (drivers by far-load registers,
   and a ``sg13g2_buf_8`` behind every weak driver on paths within 0.1 and 0.5 ns of failing). The clock window is met
   with two pads ahead of the core root mux and the ctl divider driving only the ctl root mux, and the shift port skew
   with the ctl pads placed ahead of the core pads (1.045 ns of 1.2 at slow in release 1.0.1).

ECO sessions
   A round's new nets have no parasitics in its own session (EST-0027), and with both corners loaded the generated
   ctl clock mixes them, so the top's first two rounds read setup and hold at ctl registers that one corner a session
   does not find. The functional round's repair also swaps pins, whose nets then lose their parasitics in the session.
   Its reading is the one that missed the fifth pass's setup paths.

Surviving mutants
   The partition's draw now catches 30 of 30 over all modules and 17 of 20 in control logic. Of its three survivors
   two are proved equivalent (``tests/mutants/prove.py``) and one sits on a partition output that the top does not
   read. At the top, mutant 98 is caught and 6 is proved equivalent. Mutant 25 is equivalent by reasoning (a bounded
   proof of 25 cycles passed, the unbounded one did not finish), 10 changes only timing and 14 shows only while
   ``rvalid`` is 0, which the interface leaves undefined (run record *Surviving mutants*).

Weaknesses
   The reference model clears a channel's counters after a core reset only when that channel's next byte arrives, so
   a case must send a byte on every channel after a reset (the ``reset_core`` case does). Its channel buffer estimate
   does not foresee the discards for a full buffer when two or more channels of a group end their streams in two or
   more stuffing packets at eight times the line rate, so its counters then differ from the RTL's (run record
   *Document corrections of December 2026*). The shift-mode power and IR
   rest on a stated toggle rate, not on a simulation of a random fill, and on static drop at the typical corner only
   (run record *Power by class, and power and IR drop in scan shift*). The abstracts' partial metal counts only the
   level's own wires, not a partition's metal below a top port. The unit benches were each seen to fail on one fault
   planted by hand, not on a drawn set (run record *Own checks on bad inputs*). The resequencer's synthesis table in
   the Resequencer chapter comes from ``make reseq-synth`` (run record *Resequencer synthesis by number of
   contexts*), and its figures are estimates without placement or wire load.

CI beside the build
   A clean clone of 7ed8a44 passed 13 of 14 parts in 21 min 54 s while the top's ECO rounds and the partition's
   release run used the machine. The top's mutants read 25 of 30 because sign-off's equivalence proof did not finish
   in its time under that load, as seen once in the seventh pass. Under a lighter load the same check caught 26 of 30,
   one proved equivalent (run record *Surviving mutants*), and the top's sign-off of release 1.0.1 passed it. No CI
   dry run was made on 7d04445, whose changes since 7ed8a44 touch only the top's ECO scripts, which CI does not run.
