Top port budgets
~~~~~~~~~~~~~~~~

The requirements give the delays outside the block against the neighbour's own clock, and they place that clock at the
5.1 ns insertion cap. Sign-off counts a port delay from the mean clock arrival at the port registers of the level, so we
restate every core and ctl budget from our own port registers. Because of the 4.3 ns floor, a neighbour's edge comes at
most 0.8 ns after ours and not before it (Core insertion budget). That gives three rules, all at the slow corner:

- An input can be launched up to 0.8 ns late, so its maximum delay grows by 0.8 ns. The ready input of the AXI4-Stream
  port goes from 4.0 to 4.8 ns, and the AXI4-Lite inputs from 7.5 to 8.3 ns.
- An output can be captured up to 0.8 ns late, so it must hold for 0.8 ns and its minimum delay is -0.8 ns. Its maximum
  stays at the figure of the requirements, and the late capture is margin.
- An input's minimum delay is 0, because the neighbour does not launch before our port registers are clocked.

The demodulator inputs are different, because our group trees have a cap of 3.0 ns but no floor, so nothing bounds the
offset between a demodulator and our registers. These budgets therefore count from the edge at the ``grp<g>_clk`` pin.
The demodulator's clock arrives 5.1 ns after that edge and its data 3.5 to 8.0 ns after its clock, so the data reaches
our pins 8.6 to 13.1 ns after the edge.

The scan ports carry no data in functional operation, and sign-off holds ``scan_en`` low there. The flow leaves
``scan_en`` free instead (``SCAN_ENABLE_FREE=1``), so that shift paths get their hold repaired at the functional clocks,
and for that case each scan port has half a period of its chain's clock with a minimum of 0 (``scan_en`` itself is
bounded as Timing exceptions describes). In scan shift every root runs from ``scan_clk``, and the limits give every
port that toggles 16 ns of the 40 ns period both ways.

.. list-table:: Top port budgets (ns)
   :header-rows: 1

   * - Interface
     - Ports
     - Mode, clock
     - Requirement
     - Input min, max
     - Output min, max
   * - demodulator g
     - ``demod<g>_data``, ``_valid``, ``_sync``, ``_error``
     - func, grp<g> at the pin
     - 3.5 to 8.0 after a clock at 5.1
     - 8.6, 13.1
     -
   * - AXI4-Stream
     - ``m_axis_tready``
     - func, core
     - input 4.0
     - 0.0, 4.8
     -
   * - AXI4-Stream
     - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``
     - func, core
     - output 4.2
     -
     - -0.8, 4.2
   * - ctl phase
     - ``ctl_phase``
     - func, core
     - as the AXI4-Stream outputs
     -
     - -0.8, 4.2
   * - AXI4-Lite
     - ``s_axil_*`` inputs
     - func, ctl
     - input 7.5
     - 0.0, 8.3
     -
   * - AXI4-Lite
     - ``s_axil_*`` outputs
     - func, ctl
     - output 8.0
     -
     - -0.8, 8.0
   * - scan, core chains
     - ``scan_in``, ``scan_out`` bits 12g to 12g+9 and 48 to 57
     - func, core
     - half a period
     - 0.0, 4.167
     - 0.0, 4.167
   * - scan, grp chains
     - bits 12g+10 and 12g+11
     - func, grp<g>
     - half a period
     - 0.0, 8.99
     - 0.0, 8.99
   * - scan, ctl chains
     - bits 58 and 59
     - func, ctl
     - half a period
     - 0.0, 8.333
     - 0.0, 8.333
   * - every port that toggles
     - ``scan_in``, ``scan_out``, ``m_axis_*``, ``s_axil_*``, ``demod*``
     - shift, scan
     - limits
     - 0.0, 16.0
     - 0.0, 16.0

At both levels and in both modes the inputs are driven by sg13g2_buf_4 and the outputs carry 20 fF.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The requirements leave the partition's budgets to us. One set serves all four partitions, since each is the same
hardened block, and we derive it from the same insertion window. All times are at the slow corner.

A core sink, whether in the top or in a partition, lies between 4.3 and 5.1 ns from the ``core_clk`` pin, and sign-off
holds the port registers of each level close to its mean. Between a partition's mean and any top register there are
therefore at most 0.8 ns, either way. We give that 0.8 ns to the top on each core path that crosses the boundary, just
as the top's budgets give it to the neighbours at the cap.

Take ``frm_valid`` as an example. The partition launches it from a port register and has 8.333 - 6.0 = 2.333 ns, less its
0.25 ns of setup uncertainty, to reach its pin. A register's clock to output takes about 0.3 ns (sg13g2_dfrbpq_1, light
load), which leaves the route to the south edge about 1.8 ns. At the top the partition may have been clocked 0.8 ns
late, so the top has 6.0 - 0.8 = 5.2 ns from the partition pin to its own register, setup and uncertainty included.
Inputs split the other way. The top drives ``frm_ready`` and the ``cfg_`` request and has 5.333 - 0.8 = 4.533 ns from
its register's clock to the partition pin. The partition has the remaining 3.0 ns to its register.

Hold splits the same 0.8 ns between the levels. An output stays unchanged until 0.3 ns after the partition's mean
clock, so its minimum output delay is -0.3 ns. The top covers the remaining 0.5 ns by its hold check against the
partition's Liberty, which sees the real trunk delays, with buffers on its side where a path is too short. The
partition cannot take all of it, because a -0.8 ns minimum needs about 0.85 ns of path at the fast corner. That is about
2.1 ns at the slow corner, more than the 2.333 - 0.25 = 2.08 ns that the 6.0 ns maximum leaves. In the run Partition,
first route and sign-off, the repair tool found no room on ``frm_data`` (-0.340 ns left) with both corners loaded,
while the top has 5.2 ns of setup room on these paths. An input is given a minimum delay of 0, so the partition may
assume that its inputs do not move before its mean clock. The top meets that with its hold check as well.

The demodulator inputs count from the ``grp_clk`` pin, as at the top. The ``demod<g>_`` and ``grp<g>_clk`` pins of the
top stand straight above the partition's north-edge pins, and the top keeps each of these routes under 0.4 ns. Against
the partition's ``grp_clk`` pin the data can therefore arrive 0.4 ns earlier or later than at the top, which widens
8.6 to 13.1 ns into 8.2 to 13.5 ns. The path inside the partition then has 17.98 - 0.5 - 13.5 = 3.98 ns plus its grp
insertion delay, which is ample for a pin register.

In scan shift the top's route from its scan ports in the south-edge gap to the farthest partition pin is kept within
4 ns, so the partition gets the top's 16 ns plus those 4 ns. The scan clock follows the same trees, so outputs again hold
0.3 ns. In functional mode the scan ports get half a period of their chain's clock, as at the top.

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
   * - ``set_false_path -hold`` to the D pins of ``*first_stage*`` and ``*second_stage*``
     - partition, shift
     - These are the first stage of every two-flop synchronizer and both stages of the reset synchronizers, which stay
       out of the chains. While the chains shift, their outputs reach only data inputs that the scan muxes deselect and
       reset pins that ``scan_mode`` bypasses. Their hold between the core and grp trees is not checked in this mode,
       their setup still is. The second stage of a two-flop synchronizer is a scan flop, which the pattern does not
       match.

The Gray buses have two more limits that the SDC cannot state: at most 1.0 ns of spread between the bits of one bus,
and a first-stage slack of at least 75% of the destination period. Both are measured on the routed partition by
``make gray-report``.
