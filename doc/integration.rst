Integration
===========

``dsmac`` is delivered as one hard block of 6225.60 x 1784.16 um (3.49:1) on a single supply, VDD and VSS. Its four
partitions ``u_group0`` to ``u_group3`` stand in a row along the north edge, west to east, with 30 um channels between
them, so the block belongs right under the row of demodulator groups. The six top SRAMs stand in a row along the south
edge, and the top's own logic fills the band between the two rows. The ports, registers and the behaviour at them are
given in the Interface chapter, and the sizes and budgets below are derived in the Specification chapter.

Placement and pins
------------------

Every signal pin is on the north, west or south edge. The east edge has none. Each north pin stands straight above the
partition pin that it feeds. A strip of four rows (25.12 um) runs between the north edge and the partitions, and each
north input that feeds partition pins has a buffer of the top's own there, in the highest row under its pin (the four
grp clock ports excepted, which go straight to their partition pins).

.. csv-table::
   :header: "Pins", "Edge", "Layer", "Place (um, from the southwest corner)"
   :widths: 30, 8, 14, 48

   "``demod<g>_*``, ``grp<g>_clk``, ``grp<g>_rst_n`` (184)", "north", "Metal4", "over partition g, x from 37.9 to
   6186.7"
   "``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``scan_mode``", "west", "Metal3", "y = 207.48 to 227.64 in
   that order, 5.04 apart, at the foot of the logic band"
   "``s_axil_*``, ``ctl_phase``, ``m_axis_*``, ``scan_in``, ``scan_out`` (320)", "south", "Metal2 and Metal4 in
   turn", "in the gap of the SRAM row, x from 2607.4 to 3070.6, 1.45 apart, in that order"
   "``VDD`` (23), ``VSS`` (24)", "whole die", "TopMetal2", "horizontal straps 2.2 wide over the full width, 75.6 apart
   for each net"

Signals inside the block use Metal2 to TopMetal1 and TopMetal2 carries the power straps, so the SoC should plan no
signal route across the block.

Clocks
------

``core_clk`` (120 MHz) enters on the west edge 207 um above the southwest corner, beside the SoC clock generator. The
block builds its core tree from that pin. An H-tree trunk along the logic band reaches the four partitions' ``core_clk``
pins in 2.6 to 2.9 ns, and each partition's tree adds 1.7 to 2.2 ns, so that every core and ctl register and SRAM sees
the clock 4.3 to 5.1 ns after the pin at the slow corner, with at most 0.8 ns of skew. The measured window is given
under Status. The 5.1 ns cap and the skew limit come from the requirements. The 4.3 ns floor is ours, and the port budgets
rest on it. The SoC is expected to clock its registers that face our core and ctl ports at the 5.1 ns cap, counted from
the edge at our ``core_clk`` pin, and such a register is then at most 0.8 ns later than our port registers.

The clock report (``make clock-report``) checks this on the flat netlists with sign-off's parasitics. It holds the core
and ctl sinks together to 4.3 to 5.1 ns with 0.8 ns of skew, each group clock to at most 3.0 ns with 0.5 ns of skew, and
every port register to within 0.3 ns or 2% of the period of its clock's mean, whichever is wider. The demodulator pin
registers are listed there but not judged, because their budget counts from the clock pin.

ctl (60 MHz) is ``core_clk`` divided by two inside the block, and the AXI4-Lite port runs on it. The block gives its
phase at the boundary as ``ctl_phase``, a core-clock output that is 1 in the core cycle that ends with a ctl rising
edge. An AXI4-Lite master must be synchronous to it, either on ``core_clk`` with ``ctl_phase`` as its qualifier or on a
60 MHz clock whose rising edges fall where ``ctl_phase`` says.

``grp0_clk`` to ``grp3_clk`` (55.6 MHz) come from the demodulator groups and are asynchronous to core and to each other.
Only Gray pointers and synchronized single bits cross between the group and core domains inside a partition.

With ``scan_mode`` at 1 every root takes ``scan_clk`` (25 MHz) through its ``clock_mux``: the core root beside the
``core_clk`` pin, the ctl root after the divider, and the grp root inside each partition. The top carries ``scan_clk`` to the
four partitions' ``scan_clk`` pins on a line of 24 repeaters along the strip (6,246 um), padded with delay cells so that
the four pins stand within 0.08 ns of each other (2.736 to 2.811 ns at slow in the fifth pass's clock tree).

Port budgets
------------

Core and ctl ports count from the mean clock arrival at the port registers inside the block, as sign-off measures it.
The demodulator inputs count from the edge at their ``grp<g>_clk`` pin. The core and ctl input budgets are 0.8 ns longer
than the figures in the requirements (4.0 ns becomes 4.8 ns, 7.5 ns becomes 8.3 ns) and the outputs hold for 0.8 ns, to
cover a neighbour at the 5.1 ns cap. The demodulator figures are the 3.5 and 8.0 ns of the requirements after a
demodulator clock that arrives at 5.1 ns. Each input is driven by sg13g2_buf_4 and each output carries 20 fF in both
modes.

.. csv-table:: Port budgets of ``dsmac`` (ns)
   :header: "Interface", "Ports", "Mode and clock", "Input min, max", "Output min, max"
   :widths: 14, 36, 18, 16, 16

   "Demodulator g", "``demod<g>_data``, ``_valid``, ``_sync``, ``_error``", "func, grp<g> at the pin", "8.6, 13.1", ""
   "AXI4-Stream", "``m_axis_tready``", "func, core", "0.0, 4.8", ""
   "AXI4-Stream", "``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``", "func, core", "", "-0.8, 4.2"
   "ctl phase", "``ctl_phase``", "func, core", "", "-0.8, 4.2"
   "AXI4-Lite", "``s_axil_*`` inputs", "func, ctl", "0.0, 8.3", ""
   "AXI4-Lite", "``s_axil_*`` outputs", "func, ctl", "", "-0.8, 8.0"
   "Scan, core chains", "``scan_in``, ``scan_out`` bits 12g to 12g+9 and 48 to 57", "func, core", "0.0, 4.167", "0.0,
   4.167"
   "Scan, grp chains", "bits 12g+10 and 12g+11", "func, grp<g>", "0.0, 8.99", "0.0, 8.99"
   "Scan, ctl chains", "bits 58 and 59", "func, ctl", "0.0, 8.333", "0.0, 8.333"
   "Shift", "``scan_in``, ``scan_out``, ``m_axis_*``, ``s_axil_*``, ``demod*``", "shift, scan", "0.0, 16.0", "0.0, 16.0"

The scan ports carry no data in functional operation. Their functional budgets are half a period of the chain's clock,
which the flow needs because it leaves ``scan_en`` free to repair shift paths at the functional clocks. The budgets of
the partition are in the Specification chapter, section Partition port budgets.

Timing exceptions
-----------------

Both constraint sets (``dsmac_group`` and ``dsmac``, each in modes func and shift) declare crossings by clock relation,
never by register pair. One partition set serves all four instances, which is why it names its clocks ``core`` and
``grp``. core and ctl are timed as the synchronous clocks that they are, with no multicycle path.

.. csv-table::
   :header: "Constraint", "Set", "Reason"
   :widths: 36, 14, 50

   "``set_max_delay 6.0 -ignore_clock_latency`` between ``core`` and ``grp`` both ways, with ``set_false_path
   -hold``", "partition, func", "Only Gray pointer bits and single bits through ``sync_2ff`` cross. Each bit must reach
   its first stage within 6.0 ns whatever the two trees do, and hold means nothing between unrelated clocks."
   "``set_max_delay 3.0 -ignore_clock_latency`` from ``core_rst_n`` and ``grp_rst_n``, with ``set_false_path
   -hold``", "partition, func", "The raw resets reach only the reset synchronizers and the ``sync_2ff`` that carry each
   reset into the other domain. The bound keeps that wire short, and release is timed from the synchronizers on."
   "``set_max_delay 6.0 -ignore_clock_latency`` from ``core_rst_n`` and ``grp<g>_rst_n``, with ``set_false_path
   -hold``", "top, func", "The same route seen from the top pin. It includes the partition's 3.0 ns."
   "``create_generated_clock ctl`` on ``u_ctl_root/u_cell/X``", "top, func", "The tree builder fails on a clock created
   at the divider flop's own output, so ctl starts after its root mux."
   "``set_false_path -setup`` from ``scan_in`` bits 12g to 12g+9", "top, func", "With ``scan_en`` at 0 no scan flop
   selects its scan input, but the partition views carry their scan-input setup arcs without that condition. Hold stays
   checked. ``make scan-func-proof`` ties ``scan_en`` and ``scan_mode`` low in both final netlists and shows that no
   ``scan_in`` bit reaches a state element or an output. The grp chains keep their setup, because in shift the top holds
   the grp clock pins low and the partition views then time nothing through those inputs."
   "``set_case_analysis 0`` on ``scan_mode``, and on ``scan_en`` in sign-off", "both levels, func", "Functional
   operation. The flow leaves ``scan_en`` free (``SCAN_ENABLE_FREE=1``) so that shift paths get their hold repaired at
   the functional clocks."
   "``set_max_delay 6.0`` and ``set_false_path -hold`` from ``scan_en`` while it is free", "both levels,
   func", "``scan_en`` is then a quasi-static test input. A clocked delay would put it under the 6.0 ns crossing bounds
   on top of its external delay, which fails by construction."
   "``set_case_analysis 1`` on ``scan_mode``, ``scan_en`` and every reset", "both levels, shift", "Every root runs from
   ``scan_clk``, and the resets stay released while the chains shift."
   "``set_false_path -hold`` to the D pins of ``*first_stage*`` and ``*second_stage*``", "partition, shift", "These
   are the first stage of every two-flop synchronizer and both stages of the reset synchronizers, which stay out of the
   chains. They feed only data inputs that the scan muxes deselect and reset pins that ``scan_mode`` bypasses, so
   nothing they capture while shifting is used. The second stage of a two-flop synchronizer is a scan flop in a chain,
   which the pattern does not match, so its hold is checked. The setup of every stage is still checked."
   "``set_case_analysis 0`` on ``grp<g>_clk``", "top, shift", "Each partition's grp root selects ``scan_clk``. The pins
   are held still rather than given a delay, because the partition views treat ``grp_clk`` as a clock pin."

Resets
------

.. csv-table::
   :header: "Pin", "Resets", "Asserted alone"
   :widths: 14, 26, 60

   "``core_rst_n``", "core and ctl, in the top and in all four partitions", "Every register returns to its reset value,
   the pages are freed, the DSID contexts are disabled and out of sync, and the SAID tables and counters are cleared.
   Key store contents are kept but unusable until the SAID table is written again. Frames in flight are lost and every
   channel buffer is emptied. Nothing is accepted on AXI4-Lite and ``m_axis_tvalid`` stays 0 until the reset ends."
   "``grp<g>_rst_n``", "the ingest side of partition g", "Partition g's four channels unlock and drop their packets in
   progress, and their buffers are emptied. Frames of those channels already started are ended as aborted and discarded
   by the top, which consumes their sequence numbers, so no stale byte reaches the host. Keys, SAID tables, counters and
   the other partitions are not touched."

All five resets are active low, asserted asynchronously and released through a two-flop ``reset_sync`` in every domain
that they reset. Each pin also enters the other domain of its partition through a ``sync_2ff``, so that the channel
buffer's pointer logic sees both resets. A pulse must last at least 288 ns (16 cycles of the slowest clock), every clock
must run while its reset is asserted, and at power-up all five must be asserted together. Keep the group clocks running
through a core reset as well, because the ingests see it on the group clock. A group reset alone is safe at any time.
With ``scan_mode`` at 1, ``reset_sync`` passes its pin straight through, so every reset must be held at 1 while
shifting. The details, including an access in the first cycle after a reset, are in the Interface chapter, sections
Clocks and resets and Reset of one domain.

Power
-----

The block has one voltage domain. The SRAM array supply is tied to VDD inside, so the SoC connects only VDD and VSS, and
it should meet every TopMetal2 strap, since the block's analyses take each of them as an ideal source. Inside, the top's
grid reaches the partitions' TopMetal1 supply straps from TopMetal2.

The requirements limit static IR drop to 3% per rail. The drops of the two levels add, so the block splits the limit
evenly, 1.5% inside a partition and 1.5% in the top (18 mV each at 1.2 V), counted from the TopMetal2 straps. The split
takes the whole 3%, and none of it is left for the SoC grid that feeds the straps. The requirements give no figure for
the drop in the SoC grid. Both levels are far below their shares in both modes (Status, and the table below).

Power by class
~~~~~~~~~~~~~~

Sign-off's power on the bench's workload, split by class of cell from its power of every instance (``make
power-classes``, typical corner, on release 1.0.1's databases, record ``eleventh_pass``; the partition's figures are
the same to 0.1 uW on release 1.0's). The clock network is every cell in the fan-in of a clock pin, and its
delay pads are the latency buffers of the tree builder and the root and trunk pads. Fill and antenna cells draw nothing.
At the top, each partition counts with its own run's figure, as sign-off's top power does.

.. csv-table:: Power on the workload (mW)
   :header: "Class", "Partition, cells", "Partition", "Top's own, cells", "Top's own"
   :widths: 24, 16, 14, 16, 14

   "Clock tree", "2,531", "11.126", "1,838", "10.703"
   "Clock delay pads", "91", "1.942", "91", "0.369"
   "Clock gates", "265", "0.479", "132", "0.230"
   "Registers", "7,859", "8.772", "4,594", "5.303"
   "Other logic", "34,520", "2.781", "19,174", "1.831"
   "SRAMs", "2", "0.046", "6", "0.246"
   "Four partitions", "", "", "4", "100.584"
   "Total", "", "25.146", "", "119.264"
   "of which leakage", "", "0.015", "", "0.073"

The clock network draws over half of each partition's power: 2,183 ``sg13g2_buf_16`` in clusters of eight drive its
leaves (10.5 mW), and the tree's delay pads add 1.9 mW. The registers draw 8.8 mW, mostly their internal clock power,
and the logic between them 2.8 mW. A lighter tree is the main lever on the block's power.

With the clock tree of release 1.1 (Clock trees chapter) the partition drew 17.862 mW at sign-off in the twelfth pass
(``make power-classes`` on that build, partition only, since the top was not yet signed off on the new trees):

.. csv-table:: Partition power on the workload, release 1.0.1 against the new tree (mW)
   :header: "Class", "1.0.1, cells", "1.0.1", "New tree, cells", "New tree"
   :widths: 24, 16, 14, 16, 14

   "Clock tree", "2,531", "11.126", "2,185", "4.562"
   "Clock delay pads", "91", "1.942", "122", "1.355"
   "Clock gates", "265", "0.479", "265", "0.464"
   "Registers", "7,859", "8.772", "7,859", "8.654"
   "Other logic", "34,520", "2.781", "34,726", "2.782"
   "SRAMs", "2", "0.046", "2", "0.046"
   "Total", "", "25.146", "", "17.862"

The new tree's delay pads are the tree builder's 98 ``delaybuf_N_core`` and 22 ``delaybuf_N_grp`` (``sg13g2_buf_8``,
1.30 mW) and the two ``sg13g2_buf_16`` that the ECO round puts at the core root (0.054 mW).

Scan shift
~~~~~~~~~~

In scan shift the tester clocks every chain of the four partitions and the top at 25 MHz through every root, with
``scan_en`` at 1, so every clock gate is open. The power below takes a stated share of the scan flops toggling in each
shift cycle, since the shift simulation flushes a constant and toggles almost nothing. A random fill changes about
half the flops, and 1.0 (an alternating fill) bounds every pattern. The logic between the flops takes its activity by
propagation, functional inputs are held, and the drop is static at the typical corner on the grid and pin model of the
IR split (``make ir-split-shift SHIFT_TOGGLE=0.5``, on release 1.0.1's databases, record ``eleventh_pass``; release 1.0's
read the same drops, record ``power_shift``).

.. csv-table:: Scan shift at 25 MHz
   :header: "Toggle rate", "Partition", "Top's own", "Block", "Partition drop VDD / VSS", "Top drop VDD / VSS", "Together"
   :widths: 10, 11, 11, 11, 19, 19, 19

   "0.5", "35.59 mW", "18.64 mW", "161.02 mW", "0.268% / 0.296%", "0.075% / 0.081%", "0.342% / 0.377%"
   "1.0", "64.70 mW", "34.11 mW", "292.91 mW", "0.528% / 0.570%", "0.136% / 0.148%", "0.664% / 0.718%"

Shift stays within 1.5% a level and 3% together at every fill, so the test program needs no limit on toggle rate or
fill for static drop. Dynamic drop at the ``scan_clk`` edge and the capture cycles were not analysed.

Scan
----

The block has 60 chains, one chain set per clock domain, stitched by location after global placement. No chain leaves
its domain, so the block has no lockup latch. A tester or SoC wrapper that joins chains of different domains must put a
lockup latch between them. Every chain shifts on ``scan_clk`` at 25 MHz while ``scan_mode`` and ``scan_en`` are 1 and
every reset is held at 1. Only the functional and shift modes are constrained, and no capture mode is timed.

.. csv-table::
   :header: "Bits of ``scan_in`` and ``scan_out``", "Level and domain", "Root in shift", "Flops a chain"
   :widths: 22, 24, 32, 22

   "12g to 12g+9", "partition g, core", "top's core root, then the partition's core tree", "717 (first five), 716"
   "12g+10, 12g+11", "partition g, grp", "partition g's grp root", "311"
   "48 to 57", "top, core", "core root", "430 (48 to 56), 429"
   "58, 59", "top, ctl", "ctl root", "146, 145"

That is 35,738 scan flops in all, at most 717 in a chain against the limit of 800. The reset synchronizers and the
first stage of every two-flop synchronizer stay out of the chains, so a shift can never reset a domain and no chain
ends on a first stage. The second stage of a two-flop synchronizer is a scan flop in a chain (64 Gray-bus bits and 4
reset bits in each partition). The scan shift simulation (``make scan-shift``) flushes a 0 through every position of every chain on the final
netlists, with the resets at 1 and all other inputs, the functional clocks among them, held at 0.

Hand-off views
--------------

``make handoff`` fills ``build/handoff/`` from the final results as they stand. ``dsmac_group/`` and ``dsmac/`` each
hold the level's GDS, abstract LEF, gate netlist (written from the final database with every cell), SPEF and Liberty at
the slow, typical and fast corners, and its constraint sets. The SPEF of each corner is extracted on the same basis as
sign-off (the technology LEF's via resistance, and capacitance scaled by 1.12 at slow and 0.88 at fast), and each
Liberty corner is written in a session of its own. ``reports/`` holds the Gray-bus and synchronizer report at both
corners, which must be newer than both databases. ``checks/`` holds the comparison of each abstract's pins with its
database, of the partition's Liberty with its netlist and parasitics, and of the resolved constraint sets with the
source sets. ``MANIFEST.tsv`` lists every file with its size, SHA-256, the target that made it and the commit (marked
when the checkout had changes). It is written last, so a folder without it did not pass its checks.

Each abstract states the antenna values of every signal pin, taken from the database it was written from: the gate
area of every cell input on the pin's net inside the level (``ANTENNAGATEAREA``), the diffusion area of its drivers and
diodes (``ANTENNADIFFAREA``), and the metal and cut area of that net per layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``). The kit's rules count metal cumulatively, so a router above the block must add the pin's
metal to its own. A partition output's driver protects a top gate only once the wire reaches the partition's Metal4 pin,
so the wires below that layer are judged against the gate alone. The top's antenna repair and sign-off judge the
partition pins by these values, and the SoC's router should do the same with the top's. The LEF pin check holds every
pin's gate and diffusion area to its database.

The constraint sets are delivered as plain SDC, one file per level, mode and corner (``dsmac_group_func_slow.sdc`` to
``dsmac_shift_fast.sdc``, twelve in all). Our own sets in ``constraints/`` count every clocked port budget from the
clock's mean arrival at the layout's registers, which only our sign-off can measure. The hand-off files have that
arrival resolved to a number at each corner, so every delay counts from the clock's edge at its source pin. Each
header names the target, the database, parasitics and commit it was written from, and for every clock the register
used and its early and late arrival at that corner. A ``-max`` budget includes the late arrival and a ``-min`` budget
the early one, added for inputs and subtracted for outputs, which is why output ``-min`` values are negative. For
``ctl``, which is generated at the core root, only the part behind its source pin ``u_ctl_root/u_cell/X`` is included,
since the timer adds the rest. Use the file of the corner being timed, because the arrivals move by about 1 ns between
fast and slow. Time with clocks propagated, on-chip variation, and recovery, removal and clock-gating checks enabled.
The partition's files serve all four instances. ``make handoff`` times each level's netlist and sign-off's parasitics
in OpenSTA with both sets, and every endpoint's and port's setup and hold slack must agree within 1 ps. At the top the
partitions are timed by their Liberty views, as our sign-off times them.

The antenna values and the resolved constraint sets came after release 1.0's hand-off was written. Their scripts ran on
release 1.0's databases (records ``abstract_antennas`` and ``handoff_sdc``: 408,156 slacks within 0.05 ps), and
release 1.0.1's hand-off is the first to carry them (record ``eleventh_pass``).

Status
------

Release 1.0.1 (commit 7d04445) is the signed-off release (run ``eleventh_pass``). Its top was built by make from its
routed database on, in the build folder of the tenth pass, whose partition and top route were up to date by content.
One step, the antenna rounds after the top's last hold round, ran by hand with the commands of its committed recipe.
The partition gave SIGNOFF PASS in modes func and shift at every corner (28 checks, and 29 under the release bars),
with every figure equal to release 1.0's, and the top SIGNOFF PASS (29 checks). The RTL is frozen at commit 047e45b.
The table holds the slow corner unless it says otherwise.

.. csv-table:: Release 1.0.1 (eleventh pass)
   :header: "Check", "Limit", "Eleventh pass", "Result"
   :widths: 22, 24, 42, 12

   "Partition sign-off, func and shift", "SIGNOFF PASS", "SIGNOFF PASS. Setup +0.046 ns (func), hold +0.021 ns
   (shift, fast)", "pass"
   "Top sign-off, func and shift", "SIGNOFF PASS", "SIGNOFF PASS. Setup +0.147 ns (func), hold +0.024 ns (func,
   fast). 119.26 mW", "pass"
   "Core and ctl insertion", "4.3 to 5.1 ns, skew 0.8 ns", "4.563 to 5.006 ns, skew 0.444 ns. ctl sinks 4.648 to
   4.738 ns", "met"
   "Group insertion", "at most 3.0 ns, skew 0.5 ns", "1.425 to 1.568 ns, skew 0.143 ns", "met"
   "Port registers against their mean", "0.3 ns, or 2% of the period", "worst 0.175 ns", "met"
   "Gray buses, 32", "bit 6.0 ns, spread 1.0 ns, first stage 75%", "worst bit 0.472 ns, worst spread 0.150 ns. Fast
   corner: 0.195 and 0.061 ns", "met"
   "Flat timing through the partitions", "no negative slack", "func: setup +0.046 ns, hold +0.024 ns at fast. shift:
   setup +18.350 ns, hold +0.059 ns at fast", "met"
   "IR drop, both levels", "1.5% a level, 3% together", "partition 0.068% and 0.071%, top 0.082% and 0.086%, together
   0.149% and 0.157% (VDD, VSS)", "met"

The ctl sinks sit about 0.1 ns ahead of the core sinks' mean. The ctl divider drives only the ctl root mux, and the
top's functional ECO round pads the ctl root four times and ``core_clk`` twice ahead of the root mux. The port budgets
count from each clock's mean arrival, so no port budget depends on that padding. The north strip above the partitions
and the channels between them hold the top's port buffers and carry signal wires on Metal2 to Metal5.

Release 1.0 (commit 55f99fa, run ``ninth_pass``) was the first release. Against it, 1.0.1 adds antenna values to both
abstracts, drops the top's blanket antenna diodes (427 diodes in all, against 1,466), adds the last hold round at the
fast corner and the antenna rounds after it to the top's ECO, and delivers the resolved constraint sets, the power
breakdown and the shift figures of this chapter. Release 1.0's top read setup +0.053 ns and hold +0.061 ns, and its
core and ctl sinks 4.368 to 4.887 ns.

Open: the band's Metal3 column above the reorder window's SRAM (x 2360 to 2630 um) leaves 184 of 681 tracks free at its
fullest line in the 1.0.1 candidate's routed wires (198 in release 1.0), but the global router, which holds back 30% of
Metal3 there, has only 9 of 686 left on both, so a later ECO that needs more east-west wires there will route them
around the partitions, as nine nets were in 1.0.1. The top's hold slack at fast is +0.024 ns.

On the new clock trees, commit fb2ec04 gives SIGNOFF PASS at both levels (run ``fourteenth_pass``, one ``make -j2
signoff`` from an empty folder): the partition at 17.851 mW, the top with its partitions at 86.113 mW, top setup
+0.125 ns at slow and hold +0.037 ns at fast, with the project's reports and the hand-off passed. It is not a release:
the top's release run has not run on it.
