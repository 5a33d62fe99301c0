Clock trees
===========

Each level builds its own trees. A partition has two roots, ``core_clk`` and the grp root after its ``clock_mux``, and
265 clock gates (``sg13g2_slgcp_1``) below the core root, each with a subtree of its own. The top places its core trunk,
the ctl tree and 22 taps by script (``top_trunk.tcl``) and lets the tree builder grow the rest from the taps and from its
132 clock gates. Every tree sink is a register clock pin of about 2.9 fF (``sg13g2_sdfrbpq_1``) or a clock gate's 5.0 fF.

Cells
-----

The builder gets the buffer list ``sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8``, with ``sg13g2_buf_8`` at the root, and it
sizes the leaves against the full load limit of each cell (``-sink_buffer_max_cap_derate 1.0``). We chose them from the
trees listed in the run record Clock network power:

- Leaves drive a cluster of at most 8 sinks within 60 um, about 23 fF of pins and 10 to 15 fF of wire. ``sg13g2_buf_2``
  is the smallest buffer that drives that within the 150 ps clock slew limit at typical (118 ps worst on grp). With
  ``sg13g2_buf_1`` leaves the grp tree reached 226 ps.
- Branch buffers and roots are ``sg13g2_buf_8``, sized for 300 um spans and a fanout of up to 8 subtrees. The builder
  uses the root cell for every branch buffer, so this choice sets most of the tree. With ``sg13g2_buf_4`` the partition
  saved another 1.3 mW, but its core mean rose from 2.03 to 2.53 ns and its skew from 0.46 to 0.70 ns, which together
  with the top's trunk would put core sinks past the 5.1 ns cap.
- The top's trunk keeps ``sg13g2_buf_16`` at its root and ``sg13g2_inv_8`` repeaters every 300 um along its 3.4 mm to
  the centre of the band, where the distance needs them. It draws about 1.3 mW of the top's 7.2 mW of clock network.

Balancing
---------

The builder pads shorter branches with its own delay buffers (``delaybuf_N_core``, ``_grp``), about 120 in a partition.
They are ``sg13g2_buf_8`` and draw about 1.3 mW, since they sit on ungated branches near the root. Making them smaller
saved 0.64 mW but cost 0.06 ns of core skew and 0.08 ns of grp skew, so we left them. We build no dummy loads
(``-dont_use_dummy_load``). The builder added 264 ``sg13g2_inv_1`` to the partition for balance, and without them its
core skew fell from 0.57 to 0.46 ns.

The partition's core root is padded at slow only if its mean is under 1.80 ns (``clock_pad.tcl``). With these trees the
mean is about 2.0 ns, so no pad is added. The top's taps are padded with ``sg13g2_dlygate4sd*_1`` cells to the
partition pins' mean plus 1.95 ns, so that top registers and partition registers see about the same edge.

Judging a tree
--------------

``make tree-report`` reads each level's database after the tree stage in one session a corner and writes, per clock,
the sinks' insertion and skew at slow, the worst clock-pin slew at typical, the tree's cells by kind, size and level, the
clock network's power by class at typical, and the worst setup and hold slack. ``TREE_ACTIVITY_RUN`` points it at the
sign-off runs whose activity it should use for data pins, otherwise the clocks' own rates are used.
