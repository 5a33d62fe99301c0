Clock network power
===================

Release 1.0.1 drew 25.146 mW in each partition and 119.26 mW in the whole block on the bench's workload (sign-off's
power at typical, eleventh pass). Of that, the partitions' clock trees and their delay cells took 13.07 mW each, and
the top's own tree 10.70 mW. Every driver in those trees was ``sg13g2_buf_16``, because ``CTS_ARGS`` gave the tree
builder no buffer list. The builder then sizes each buffer against a tenth of a percent of its load limit
(``-sink_buffer_max_cap_derate`` 0.01 by default), and only ``sg13g2_buf_16`` drives 23 fF of clock pins under that
rule. The partition had 2,181 of them, 87 more as delay buffers, and 264 ``sg13g2_inv_1`` dummy loads.

Method
------

Every tree below was built by the flow's own tree step (``do-cts`` with our post-tree hook, timing repair included) on
the placed databases of release 1.0.1 (commit 7d04445), with only ``CTS_ARGS`` changed, 3 threads each. Each result was
then read by ``scripts/tree_report.tcl`` in one session a corner (the same report that ``make tree-report`` runs on a
build), with placement parasitics. Power is OpenSTA's at typical, with the sign-off activity of release 1.0.1 on every
pin whose name still exists and the clocks' own rates on the new tree nets. On the 1.0.1 tree this estimate gave
25.031 mW for the partition against sign-off's 25.146 mW on the routed block, so it reads about 0.1 mW low. The top's
figures are its own cells only (the partitions are views there). Insertion is the mean of early and late arrival at each
register clock pin at slow, counted from the level's clock pin. The top's core minimum of 0.950 ns is one register that
the clock report does not count as a core sink, and it is the same in every top tree.

The summary (``scripts/tree_summary.py``) fails on a report that is missing, lacks its slack lines or holds a line it
cannot parse. We saw it fail on a copy of the slow report with the setup line taken out ("is incomplete") and on a
typical report with one extra line ("unparsed line"), both exit code 1.

The leaf clusters stay at 8 sinks (the kit's fanout limit) and 60 um, and buffers 300 um apart, in every run.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Tree
     - What changed
     - Clock network (mW)
     - Level (mW)
     - core insertion min/mean/max, skew (ns)
     - grp skew (ns)
     - Worst slew, grp (ps)
     - Setup / hold (ns)
   * - base
     - 1.0.1 settings
     - 13.516
     - 25.031
     - 1.589/1.818/1.942, 0.353
     - 0.151
     - 31
     - +0.004 / +0.025
   * - g1
     - buffers buf_2, buf_4, buf_8, root buf_8, derate 1.0
     - 6.820
     - 18.204
     - 1.778/2.077/2.346, 0.569
     - 0.318
     - 117
     - -0.059 / +0.031
   * - g2
     - buffers buf_2 to buf_16, derate 0.1
     - 11.847
     - 23.348
     - 1.738/1.923/2.159, 0.421
     - 0.235
     - 40
     - -0.043 / +0.050
   * - g3
     - g1 with ``-sink_clustering_buffer sg13g2_buf_2``
     - 6.787
     - 18.171
     - 1.778/2.077/2.348, 0.570
     - 0.319
     - 117
     - -0.059 / +0.031
   * - g4
     - buffers buf_2, buf_4, root buf_8
     - 6.446
     - 17.830
     - 1.949/2.194/2.427, 0.478
     - 0.319
     - 117
     - -0.250 / +0.034
   * - **g5**
     - **g1 without dummy loads**
     - **6.412**
     - **17.797**
     - **1.816/2.030/2.280, 0.464**
     - **0.283**
     - **117**
     - **-0.042 / +0.050**
   * - g6
     - buffers buf_1, buf_2, buf_4, root buf_8
     - 6.579
     - 17.974
     - 2.115/2.455/2.754, 0.639
     - 0.360
     - 226
     - +0.003 / +0.044
   * - g7
     - g1 with ``-delay_buffer_derate 0``
     - 6.820
     - 18.204
     - equal to g1
     - 0.318
     - 117
     - -0.059 / +0.031
   * - g8
     - g5 with root buf_4 and buffers buf_2, buf_4
     - 5.077
     - 16.500
     - 2.246/2.528/2.941, 0.695
     - 0.441
     - 117
     - -0.004 / +0.050
   * - g9
     - g5 with root buf_2 and buffers buf_2, buf_4
     - 4.878
     - 16.323
     - 2.467/3.051/3.588, 1.121
     - 0.531
     - 117
     - -0.287 / -0.074
   * - g10
     - g8 with buffers 200 um apart
     - 5.148
     - 16.578
     - 2.487/2.806/3.184, 0.697
     - 0.479
     - 117
     - -0.022 / +0.039
   * - g11
     - g8 with ``-no_insertion_delay``
     - 4.186
     - 15.606
     - 1.512/2.373/2.994, 1.482
     - 1.053
     - 143
     - +0.040 / +0.016
   * - g12
     - g5 with the delay buffers made smaller (below)
     - 5.756
     - 17.143
     - 1.770/2.039/2.292, 0.521
     - 0.363
     - 117
     - -0.042 / +0.035

The worst core clock-pin slew at typical was 183 to 198 ps in every tree but g8 to g10 (246 ps) and g9 (412 ps). It sits
on one register, ``u_bpi_decrypt/select_chain_text[1]``, in every tree, the 1.0.1 one included. Sign-off read 107 ps on
that routed block, so we take it as the placement estimate's and judge it again at sign-off.

What we learned from these trees:

- The buffer list is the lever. With buf_2 to buf_8 the network fell from 13.5 to 6.8 mW (g1). In these trees the
  builder took the root cell for every branch buffer above the leaves (``clkbuf_N_N__f_*``), so with a buf_8 root 1,881 of the 2,155
  buffers are buf_8 and 274 leaf buffers are buf_2. ``-sink_clustering_buffer`` changed nothing (g3).
- A buf_4 root (g8) saved another 1.3 mW but put the core mean at 2.53 ns with 0.70 ns of skew. The top's trunk reaches
  the partition pins in 2.6 ns at best, so core sinks would reach 5.13 ns and more, over the 5.1 ns cap. A buf_2 root
  (g9) and buf_1 leaves (g6, 226 ps on grp) go further past the windows. Shorter spans (g10) did not help.
- The 264 dummy loads cost little power but added skew: without them (g5) the core skew fell from 0.569 to 0.464 ns.
- ``-no_insertion_delay`` (g11) drops the delay buffers but leaves 1.48 ns of core skew. ``-delay_buffer_derate 0``
  changed nothing (g7).

g5 is the first attempt, and the one routed (twelfth pass). The flow's own tree step with these settings in
``flow/backend.mk`` gave exactly g5's figures on the twelfth pass's build (``make tree-report``). Its leaves drive at most 8 pins and stay under 118 ps at typical
on grp, and its core mean of 2.03 ns is 0.08 ns above the 1.95 ns that the top's taps aim at, inside the 1.7 to 2.2 ns
that the trunk allows for.

Routed partition
----------------

The twelfth pass routed g5 in the partition. Read with ``TREE_SPEF`` on the extraction that the top's abstract is written
from (sign-off's rules, routed database before the ECO rounds), against the same step of release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Routed partition
     - core at slow, min/mean/max, skew (ns)
     - grp at slow, skew (ns)
     - Worst clock-pin slew at typical, core / grp (ps)
     - Level at typical (mW)
   * - 1.0.1
     - 1.523/1.733/1.856, 0.333
     - 0.144
     - 110 / 31
     - 24.894
   * - g5
     - 1.744/1.970/2.172, 0.428
     - 0.243
     - 100 / 112
     - 17.662

In 1.0.1 the partition's ECO round then padded the core root to 1.74 ns at its earliest sink (sign-off read a core mean
of 1.964 ns). The new tree starts above that floor, so it needs no pad, but its core sinks spread 0.43 ns where the old
ones spread 0.33. The top's functional ECO round pads ``core_clk`` until the earliest core sink of the block is 4.35 ns
from the port and stops if the latest passes 5.05 ns. In 1.0.1 it found 4.226 to 4.674 ns and added two pads of 0.12
ns; with the new partition we expect about 4.26 to 4.82 ns before one pad and 4.94 ns at the latest, against 5.006 ns at
sign-off in 1.0.1 after two pads. That estimate is ours, from the two routed partitions; the top was not routed on the
new partition in this pass.

Delay buffers (g12, not taken)
------------------------------

In g5 the builder's 120 delay buffers (``delaybuf_N_core`` and ``_grp``, all buf_8) draw 1.31 mW, because they sit on
ungated branches near the root and switch every cycle. We tried a post-tree step that made every chain member
``sg13g2_buf_2`` (buf_4 where it drives several inputs), took chain members out until each chain ended within 0.04 to
0.07 ns of its old arrival at slow, and restored the chains that still ended late. It changed 120 cells, took out 27,
restored 31 of 64 chains and moved the sinks by 0.011 ns on average and 0.096 ns at most. The delay cells fell to 0.670
mW and the level to 17.143 mW, but the core skew rose from 0.464 to 0.521 ns and the grp skew from 0.283 to 0.363 ns.
Since g5 meets the power goal with about 1 mW to spare, we kept the skew and left the step out of the flow. A version
that worked chain by chain, with a fresh estimate after each change, took over 11 minutes and stopped on a removed cell,
so it was dropped as well.

Top
---

The top's trunk (``sg13g2_buf_16`` at the root, ``sg13g2_inv_8`` repeaters every 300 um, placed by our own script)
stays as it is, and only the tree below the taps changes with ``CTS_ARGS``.

.. list-table::
   :header-rows: 1

   * - Tree
     - What changed
     - Clock network (mW)
     - Own cells (mW)
     - core mean/max (ns)
     - ctl min/mean/max, skew (ns)
     - Worst slew core / ctl (ps)
     - Setup / hold (ns)
   * - tbase
     - 1.0.1 settings
     - 11.075
     - 18.290
     - 4.623/4.821
     - 4.530/4.567/4.611, 0.081
     - 96 / 34
     - -0.526 / -0.461
   * - **tg5**
     - **partition's g5 settings**
     - **7.150**
     - **14.332**
     - **4.632/4.798**
     - **4.518/4.570/4.614, 0.096**
     - **114 / 49**
     - **-0.583 / -0.390**
   * - tg8
     - partition's g8 settings
     - 5.834
     - 13.001
     - 4.655/4.944
     - 4.438/4.517/4.555, 0.117
     - 148 / 86
     - -0.293 / -0.367

The top's setup and hold misses after the tree are of the same size as with the 1.0.1 tree, whose ECO rounds repaired
them on the routed block. tg8
would save 1.3 mW more but its core slew of 148 ps at typical is 2 ps short of the 150 ps limit before routing, so we
took tg5. The tree buffers in tg5 are 1,282 buf_8, 71 buf_4, 18 buf_16 and 72 inv_8 of the trunk.

Expected totals
---------------

With g5 in each partition (17.80 mW, about 17.9 mW at sign-off) and tg5 at the top (14.33 mW), the block would draw
about 86 mW against the 92.0 mW goal, and each partition about 17.9 mW against 19.0 mW. These are estimates before
routing. The sign-off figures of the routed trees are in the twelfth pass record.
