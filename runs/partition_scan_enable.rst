Partition, scan enable tree
===========================

After placement every path below -0.4 ns in the partition started at
``scan_en`` (see the placement record). The worst one, read on the placed
database at the slow corner:

.. code-block:: text

   Startpoint: scan_en (input port clocked by grp)
   Endpoint: u_deframer/info_entry[155]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by core)
   Path Group: path delay
      8.990    8.990 ^ input external delay
      1.298   11.095 ^ fanout23318/X (sg13g2_buf_1)     fanout 8, 0.270 pF, slew 1.693
      0.687   12.299 ^ fanout23313/X (sg13g2_buf_1)
      0.771   13.070 ^ fanout23312/X (sg13g2_buf_1)
     14.647   data arrival time
      6.000    6.000   max_delay
     -9.030   slack (VIOLATED)

Two faults meet here. The repair stage buffers the enable for slew and
fanout only. Its tree was ten stages deep and took 10.5 ns, mostly in
``sg13g2_buf_1`` cells each driving eight loads over long wires. And the
constraints give ``scan_en`` an input delay on grp (8.99 ns) beside the one
on core, so the crossing bound from grp to core (``set_max_delay 6.0``)
applies to the enable's grp-launched arrival at every core scan flop. That
path starts 2.99 ns past its bound before any wire, so no tree can meet it.

A setup repair over the whole placed partition (``repair_timing -setup``,
three minutes) took the worst slack from -9.03 to -5.17 ns and stopped with
8,075 endpoints still failing. The flow instead raises every buffer of the
enable's tree to ``sg13g2_buf_8`` after the repair stage, 1,667 of them,
which added about 27,000 um2 and moved cells 3.4 um on average in the
detailed placement that follows.

.. list-table::
   :header-rows: 1

   * - scan_en to core scan flops
     - tree as repaired
     - buffers raised
   * - tree delay
     - 10.5 ns
     - 2.53 ns
   * - launched on core (input delay 4.167 ns)
     - -2.12 ns
     - +1.02 ns
   * - launched on grp, crossing bound 6.0 ns
     - -9.03 ns
     - -5.89 ns

The core-launched enable now meets the core clock. The grp-launched paths
fail by construction until the constraints keep the crossing bound off the
scan enable, and so do the core-launched ones into grp flops, which start at
4.167 ns against the same 6.0 ns bound.

The next full run of the partition, with the raised tree and the RTL of that
time, placed at these figures (``make group-place``):

.. code-block:: text

   WNS -5.333, TNS -36193.1, 7987 failing endpoints
   reg-to-reg      core               0.246        0
   reg-to-reg      grp               10.320        0
   SRAM read       core               0.847        0
   input           core              -5.333       50
   crossing        core to grp       -0.343       50
   crossing        grp to core       -5.333       50

Every failing path there starts at ``scan_en``.
