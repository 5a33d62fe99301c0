Top clock trunk
===============

The stock tree builder cannot serve the top: it sees four partitions, six
SRAMs and some 4,600 flops on one net and balances them against the
partitions' Liberty insertion. On the top's placed database it clocked the
partition pins at 2.97 to 3.03 ns, spread the top's core registers over
4.45 to 5.05 ns and put the ctl registers at 5.15 to 5.26 ns, outside the
4.3 to 5.1 ns window. Hold repair then faced -3.16 ns.

The trunk script (``top_trunk.tcl``, the top's ``PRE_CTS_TCL``) places the
H-tree, the ctl tree and 21 taps before the builder runs, and the builder
grows trees only below the taps and the clock gates (``-clk_nets``). Buffer
repeaters alone gave 3.0 to 3.9 ns at the pins, so the runs between branch
points use pairs of sg13g2_inv_8. ``top_post_cts.tcl`` then pads each tap to
the partition pins' mean plus the partition tree's 1.95 ns. Both runs below
start from the same placed top with partition views written after the
partition's tree; placement parasitics, slow corner.

.. list-table::
   :header-rows: 1

   * - sinks
     - stock tree
     - trunk
   * - partition ``core_clk`` pins
     - 2.973 to 3.029 ns
     - 2.689 to 2.697 ns
   * - top core registers
     - 4.449 to 5.046 ns
     - 4.407 to 4.764 ns
   * - SRAM clock pins
     - 4.529 to 4.906 ns
     - 4.587 to 4.665 ns
   * - ctl registers
     - 5.150 to 5.257 ns
     - 4.560 to 4.670 ns
   * - skew over top core and ctl
     - 0.809 ns
     - 0.356 ns
   * - setup after repair
     - -0.06 ns
     - -0.01 ns
   * - hold after repair
     - -3.16 ns
     - +0.04 ns

Two findings changed the plan. Clocked at the trunk's end, the ctl divider
missed recovery from the core reset synchronizer by 0.13 ns, so it now takes
its clock from the root run at about 1.2 ns (+0.33 ns). The trunk is also
tuned to the flow's clock wire resistance: with Metal4 and Metal5 values the
pins fell to 2.25 ns, so the routed trunk is measured again by the flat clock
report.

Views written from the placed partition, before its tree, give ``core_clk``
4.14 pF and no clock path; with them the trunk script stops the flow on
purpose (pins at 3.83 ns). The top therefore takes its views from the routed
partition.

In the flow's first routed top (``top_first_route``), the trunk put the pins
at 2.703 to 2.708 ns and the top's sinks at 4.396 to 4.809 ns (skew 0.413 ns)
after padding, with 1,444 hold buffers, most of them on partition outputs into
the top's input buffers.
