Integration
===========

These notes are for the team that places ``dsmac`` in the SoC. Ports, registers and reset behaviour are in the Interface
chapter. Sizes and figures that come from a run name that run in the README's results table.

Clocks
------

``core_clk`` enters at the west edge at the height of the logic band, next to the SoC clock generator at the southwest
corner. The block builds its own core tree from that pin, and every core and ctl register and SRAM inside sees the clock
4.3 to 5.1 ns after the pin at the slow corner. Neighbours on ``core_clk`` must be clocked within that window for the port
budgets to hold (their registers at the 5.1 ns cap are at most 0.8 ns later than our port registers at the mean).

The ctl clock is made inside the block. A neighbour that talks to the AXI4-Lite port on a 60 MHz clock of its own must be
phase aligned to ``ctl_phase``: ``ctl_phase`` is 1 in the core cycle that ends with a ctl rising edge.

``grp0_clk`` to ``grp3_clk`` come from the four demodulator groups and are asynchronous to everything else. Each enters on
the north edge over its partition. The demodulator's data is timed against its own clock at the pin: 3.5 ns minimum and
8.0 ns maximum after the clock, which itself arrives at up to the 5.1 ns insertion cap.

In scan shift all roots run from ``scan_clk`` (25 MHz) while ``scan_mode`` is 1.

Resets
------

All five resets are active low, asserted asynchronously and released synchronously inside the block. Every clock must run
while its reset is asserted, a pulse must last at least 288 ns, and at power-up all five must be asserted together. A
group reset alone is safe at any time: the host sees no partial or stale frame. The reset pins carry a maximum delay of
6.0 ns to their synchronizers.

Constraints
-----------

The constraint sets are ``constraints/`` by level and mode (func and shift). The partition's set serves all four
instances and names its clocks ``core`` and ``grp``. The top's set uses the SDC names ``core``, ``ctl``, ``grp0`` to
``grp3`` and ``scan``. Crossings between core and the group clocks are declared by clock relation, as a maximum delay of
6.0 ns with the hold check removed. Only Gray pointers and synchronized single bits cross.

Power
-----

The top is fed from its TopMetal2 straps, which the SoC grid meets. Static IR drop inside the block is held to 1.5% per
rail at the top and 1.5% inside each partition, so the block's own drop stays within 3%.

Scan
----

60 chains: ``scan_in[12g+k]`` and ``scan_out[12g+k]`` are chain k of partition g (chains 0 to 9 on the core clock, 10 and
11 on the group clock), bits 48 to 57 the top's core chains and 58 and 59 its ctl chains. The longest chain holds 717
flops. Hold ``scan_mode`` at 1 and ``scan_en`` at 1 to shift, with every reset released. The chains need no lockup latch
inside the block, so a tester that concatenates chains across clock domains must add its own.

Hand-off views
--------------

``make handoff`` collects the block's views under ``build/handoff/``: the GDS, the netlist, the SPEF and the SDC of each
level, the top's abstract LEF, and its Liberty at the slow, typical and fast corners, each corner written in a session
of its own. The partition's LEF, Liberty and GDS are the ones the top was built and signed off with.
