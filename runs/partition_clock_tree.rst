Partition clock tree
====================

The first tree of the partition was built with buffers 100 um apart, as the
kit's notes suggest for the root. Its core sinks came out between 1.785 and
2.753 ns at the slow corner, mean 2.480 ns, against the 1.7 to 2.2 ns that the
top's trunk is matched to. The clock paths showed why: the tree repeated each
branch of its H-structure twice (``clkbuf_1_1_0`` and ``clkbuf_1_1_1``), and
the 265 clock gates from synthesis sat at the end of 15 buffer stages. The
builder then padded the ungated register tree with seven ``delaybuf`` stages
to meet the gated branches, so the whole tree grew to the gated depth.

Balancing levels (``-balance_levels``) changed nothing. Longer buffer spacing
removed the repeated stages, and the builder then needed far fewer delay
buffers. Each tree below was built on the same placed database
(``partition_placement`` of this session), with clusters of 8 sinks.

.. list-table::
   :header-rows: 1

   * - buffer distance, cluster diameter (um)
     - core mean (ns)
     - core min to max (ns)
     - core 1% to 99% (ns)
   * - 100, 60
     - 2.480
     - 1.785 to 2.753
     - 2.377 to 2.760
   * - 200, 100
     - 2.133
     - 1.769 to 2.264
     -
   * - 300, 60
     - 1.915
     - 1.660 to 2.077
     - 1.810 to 2.049

The last setting is the flow's. Its core registers sit inside the 1.7 to
2.2 ns window and need no padding; the earliest sink (1.677 ns) is the clock
pin of an SRAM, which the builder clocks ahead of the registers. The grp tree
of that run spans 1.652 to 1.875 ns over 660 registers. Setup after the tree's
own repair was -0.23 ns (TNS -2.55 ns) at the slow corner, with 207 hold
buffers. These are figures of the flow's own timer after the tree, estimated
from placement; the routed figures come from sign-off.
