Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets are part of the specification's limits. The partition's are ours, and we derive them here from
the insertion budget above. One set serves all four partitions, since each is the same hardened block. All times are at
the slow corner.

A port delay counts from the mean clock arrival at the registers of its level, as sign-off measures it, and sign-off
also holds the port registers close to that mean. A core sink, whether in the top or in a partition, lies between 4.3
and 5.1 ns from the ``core_clk`` pin. Between a partition's mean and any top register there are therefore at most
0.8 ns, either way. We give that 0.8 ns to the top on each core path that crosses the boundary, which is how the locked
top budgets treat the neighbours at the 5.1 ns cap.

Take ``frm_valid`` as an example. The partition launches it from a port register and has 8.333 - 6.0 = 2.333 ns, less its
0.25 ns of setup uncertainty, to reach its pin. A register's clock to output takes about 0.3 ns (sg13g2_dfrbpq_1, light
load), which leaves the route to the south edge about 1.8 ns. At the top the partition may have been clocked 0.8 ns
late, so the top has 6.0 - 0.8 = 5.2 ns from the partition pin to its own register, setup and uncertainty included.
Inputs split the other way. The top drives ``frm_ready`` and the ``cfg_`` request and has 5.333 - 0.8 = 4.533 ns from its
register's clock to the partition pin. The partition has the remaining 3.0 ns to its register.

Hold splits the same 0.8 ns between the levels. An output stays unchanged until 0.3 ns after the partition's mean
clock, so its minimum output delay is -0.3 ns, and the top covers the remaining 0.5 ns by its hold check against the
partition's Liberty, which sees the real trunk delays, with buffers on its side where a path is too short. The partition
cannot take all of it. A -0.8 ns minimum needs about 0.85 ns of path at the fast corner, which is about 2.1 ns at the
slow corner, more than the 2.333 - 0.25 = 2.08 ns that the 6.0 ns maximum leaves. In the run Partition, first route and
sign-off, the repair tool found no room on ``frm_data`` (-0.340 ns left) with both corners loaded. The top has 5.2 ns of
setup room on these paths. An input is given a minimum delay of 0, so the partition may assume that its inputs do not
move before its mean clock. The top meets that with its hold check as well.

The demodulator budget counts from the clock pin, not from the registers. At the top, data arrives 8.6 to 13.1 ns after
the edge at ``grp<g>_clk`` (3.5 to 8.0 ns after a demodulator clocked at the 5.1 ns cap). The ``demod<g>_`` and
``grp<g>_clk`` pins stand straight above the partition's north-edge pins, and the top keeps each of these routes under
0.4 ns. Against the partition's ``grp_clk`` pin the data can therefore arrive 0.4 ns earlier or later than at the top. The
remaining path inside the partition has 17.98 - 0.5 - 13.5 = 3.98 ns plus its grp insertion delay, which is ample for
a pin register.

In scan shift every root runs from ``scan_clk`` and the limits give each top port 16 ns of its 40 ns period, both ways.
The top's route from its scan ports in the south-edge gap to the farthest partition pin is kept within 4 ns, so the
partition gets 20 ns. The scan clock follows the same trees, so outputs again hold 0.3 ns.

The scan ports carry no data in functional mode, where sign-off holds ``scan_en`` low. The flow leaves ``scan_en`` free
instead (``SCAN_ENABLE_FREE=1``), so that shift paths get their hold repaired at the functional clocks. For that case each
scan port has half a period of its chain's clock, with a minimum of 0 as in shift, and ``scan_en`` itself gets only a
6.0 ns bound from its pin with no hold check, so that the crossing bounds never apply to it. Partition chains 0 to 9 and
top chains 48 to 57 are on core, partition chains 10 and 11 on grp, and top chains 58 and 59 on ctl.

.. list-table:: Partition port budgets (ns)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Counted from
     - Input min, max
     - Output min, max
   * - ``frm_ready``, ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``
     - func
     - core
     - mean register arrival
     - 0.0, 5.333
     -
   * - ``frm_*`` outputs, ``cfg_ready``, ``cfg_read_valid``, ``cfg_read_data``
     - func
     - core
     - mean register arrival
     -
     - -0.3, 6.0
   * - ``demod_*``
     - func
     - grp
     - ``grp_clk`` pin
     - 8.2, 13.5
     -
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - func
     - core
     - mean register arrival
     - 0.0, 4.167
     - 0.0, 4.167
   * - ``scan_in[11:10]``, ``scan_out[11:10]``
     - func
     - grp
     - mean register arrival
     - 0.0, 8.99
     - 0.0, 8.99
   * - every data port
     - shift
     - scan
     - mean register arrival
     - 0.0, 20.0
     - -0.3, 20.0

At both levels the inputs are driven by sg13g2_buf_4 and the outputs carry 20 fF.

Timing exceptions
~~~~~~~~~~~~~~~~~

Crossings are declared by clock relation, not by register pair. Core and ctl are timed as the synchronous clocks that
they are, with no multicycle path. Each exception below has its reason as a comment above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_max_delay 6.0 -ignore_clock_latency`` between core and grp, both ways, with ``set_false_path -hold``
     - partition, func
     - Only Gray pointers and single bits through ``sync_2ff`` cross. Each bit must reach its first stage within 6.0 ns,
       whatever the two trees do. Hold means nothing between unrelated clocks.
   * - ``set_max_delay 3.0`` from ``core_rst_n`` and ``grp_rst_n``, with ``set_false_path -hold``
     - partition, func
     - The raw resets are asynchronous and reach only reset synchronizers and the ``sync_2ff`` that carry each reset into
       the other domain. The bound keeps that route short. Release is timed from the synchronizers onward.
   * - ``set_max_delay 6.0`` from ``core_rst_n`` and ``grp0_rst_n`` to ``grp3_rst_n``, with ``set_false_path -hold``
     - top, func
     - The same route seen from the top pin. It includes the partition's 3.0 ns, so the top's wire to the farthest
       partition gets the other 3.0 ns.
   * - ``create_generated_clock ctl`` on the output of ``u_ctl_root``
     - top, func
     - The tree builder fails on a clock created at the divider flop's own output, so the clock starts after the root mux.
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - both levels, func
     - Functional operation. ``scan_en`` is held only in sign-off, so that the crossing check sees no scan mux in front of
       a synchronizer.
   * - ``set_max_delay 6.0`` and ``set_false_path -hold`` from ``scan_en``, while the flow leaves it free
     - both levels, func
     - ``scan_en`` is then a quasi-static test input. A delay on a clock would put it under the crossing bounds on top of
       its external delay.
   * - ``set_false_path -setup`` from the partitions' core-chain scan inputs (``scan_in`` bits 12g to 12g+9)
     - top, func
     - With ``scan_en`` low no scan flop selects its scan input, but the partition's timing view carries the scan-input
       setup arcs without that condition. Hold stays checked. ``make scan-func-proof`` shows that no ``scan_in`` bit
       reaches a state element or an output with ``scan_en`` and ``scan_mode`` low. The grp chains keep their setup.
   * - ``set_case_analysis 1`` on ``scan_mode``, ``scan_en`` and every reset
     - both levels, shift
     - Shift runs every root from ``scan_clk``, and the resets stay released while the chains shift.
   * - ``set_case_analysis 0`` on ``grp0_clk`` to ``grp3_clk``
     - top, shift
     - Each partition's grp root selects ``scan_clk``, so the group clock pins drive nothing that is timed. The partition
       views treat ``grp_clk`` as a clock pin, so the pins are held still rather than given a delay.
   * - ``set_false_path -hold`` to the D pins of the synchronizer stages
     - partition, shift
     - The stages stay out of the chains, and while the chains shift their outputs reach only data inputs that the scan
       muxes deselect. Their hold between the core and grp trees is not checked in this mode, their setup still is.

The Gray buses have two more limits that the SDC cannot state: at most 1.0 ns of spread between the bits of one bus,
and a first-stage slack of at least 75% of the destination period. Both are measured on the routed partition by
``make gray-report``.
