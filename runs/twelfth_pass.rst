Twelfth pass: the partition on its new clock tree
=================================================

Release 1.0.1 misses the power goals that the locked limits now carry (19.0 mW for the partition, 92.0 mW for the top
with its partitions) because both levels' clock trees were built of ``sg13g2_buf_16``. The trees were redesigned at the
tree stage first (run record *Clock network power*). This pass routed and signed off the partition on the new tree,
and routed the top on it as far as detailed routing.

How it was built
----------------

The build ran in the clone and build folder of the eleventh pass, on commit 1f7f5e9 (the tree settings of the run
record *Clock network power* in ``flow/backend.mk``), so that every stage up to the partition's placement was up to
date by content:

.. code-block:: text

   make -j2 signoff-group top-grt FLOW_THREADS=7 JOBS=8      16:29 to 20:20
   make top-route FLOW_THREADS=6                             18:10 to 18:48

Make rebuilt the partition from its tree stage (tree 3 min, global route 7 min, detailed route 51 min, ECO rounds
1 h 51 min, finishing and views) and the top from its floorplan, since the partition's abstract changed (its antenna
values). The partition's first sign-off (20:20) passed every check but one: its power met the goal, and sign-off then
failed the pending row that still listed the goal as missed. We removed the row and ran the partition's sign-off
again on the same databases (``signoff run signoff/dsmac_group.toml --record -j 12``, 20:23 to 21:09), which gave SIGNOFF PASS with 28 checks
passed. The build
stamps of that clone hold the checkout's path (the old scheme), so the clone was not moved to the later commits of
this pass. No release run, no make call from an empty folder and no top ECO ran in this pass.

Partition
---------

``make power-classes`` on this build, partition only: clock tree 4.562 mW (2,185 cells), delay pads 1.355 mW (122),
clock gates 0.464 mW, registers 8.654 mW, other logic 2.782 mW, SRAMs 0.046 mW, 17.862 mW in all.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0.1
     - Twelfth pass
   * - Power on the workload
     - 25.146 mW
     - 17.862 mW
   * - Clock power (sign-off's class)
     - 13.547 mW
     - 6.381 mW
   * - Register power
     - 8.772 mW
     - 8.654 mW
   * - func setup slow / typ / fast
     - +0.046 / +0.928 / +1.318 ns
     - +0.105 / +0.878 / +1.300 ns
   * - func hold slow / typ / fast
     - +0.294 / +0.174 / +0.030 ns
     - +0.175 / +0.130 / +0.098 ns
   * - shift hold slow / typ / fast
     - +0.141 / +0.104 / +0.021 ns
     - +0.083 / +0.090 / +0.092 ns
   * - core arrival at slow (mean)
     - 1.964 ns
     - 2.033 ns
   * - grp arrival at slow (mean)
     - 1.461 ns
     - 1.726 ns
   * - clock-pin slew at typical
     - 107.2 ps
     - 112.9 ps

The ECO rounds read the routed tree's core sinks at 1.631 to 2.060 ns from the pin and padded the root twice with
``sg13g2_buf_16`` to reach the 1.74 ns floor (1.774 to 2.218 ns). Setup stood at -0.68 ns after the shift round and
-0.16 ns before the setup round.

Top, to detailed routing
------------------------

The top's global route has no overflow. Metal3 is used 31.79% against 31.17% on the 1.0.1 route, with 3,944,426 um of
guides against 3,953,815 um. Detailed routing ended with no violation in 38 min (3,395,057 um). Read on our own
extraction of that routed database (``eco_extract.tcl``, sign-off's rules) with the new partition's abstract:

.. list-table::
   :header-rows: 1

   * - Routed top, before ECO
     - Release 1.0.1
     - Twelfth pass
   * - Own cells at typical (tree report)
     - 18.591 mW
     - 14.533 mW
   * - Top core sinks at slow, p1 / median / p99
     - 4.362 / 4.513 / 4.685 ns
     - 4.445 / 4.673 / 4.860 ns
   * - ctl sinks at slow
     - 4.110 to 4.211 ns
     - 4.112 to 4.197 ns
   * - Worst setup at slow
     - -0.469 ns
     - -1.344 ns

The worst setup paths of the new route are data paths whose drivers see long wires after the new placement (a
``sg13g2_nand4_1`` on 0.114 pF with a 2.0 ns slew, where 1.0.1 had 0.063 pF on the same cell). The clocks of those
paths stand as in 1.0.1 (launch 4.850 ns, gate 3.825 ns, against 4.726 and 3.713 ns). The top's ECO rounds repair slew
and setup on the routed wires, and in 1.0.1 they took -0.469 ns to +0.147 ns, but they have not run on this route.

With four partitions at 17.862 mW and the top's own cells at about 14.5 to 14.6 mW (the 1.0.1 route read 18.59 mW
here and 18.68 mW at sign-off), the block would draw about 86 mW against the goal of 92.0 mW. That is our estimate
until the top is built and signed off.

Clock window
------------

The partition's core sinks now spread 0.44 ns where the old tree's spread 0.31 ns, so the top's core pads must not
overshoot. The functional ECO round of release 1.0.1 added a second pad to lift its earliest sink from 4.344 ns to the
4.35 ns floor and left the latest at 5.006 ns at sign-off. Commit 96a4b28 makes that round centre the window instead.
Run on release 1.0.1's input of that round (``5_route_shift.odb`` and its extraction, the round's own commands up to its
port hook), it now adds one pad (4.344 to 4.792 ns in its session, against 4.465 to 4.913 ns with two).

What is open
------------

- The top's ECO rounds, sign-off and release run on the new trees, and the release runs of both levels.
- One make call from an empty folder on a clean clone (item of the release 1.0.1 review), which this pass did not
  make.
- The build stamps that name files relative to the checkout and give each ECO round its own stamp (9005c2a) were
  tested with stand-ins for the tools only. No real build has used them yet.
