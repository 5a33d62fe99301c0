ctl captures in RTL simulation
==============================

ctl is ``core_clk`` divided by two, and the two clocks are timed as one synchronous system. In the hardware, a ctl
register clocked at a ctl rising edge takes what a core register held before that common edge. In RTL simulation it
took the value from after the edge: ``ctl_divider`` was updated with a nonblocking assignment, so ``ctl_clk`` rose in
the update step of the core edge, after the core registers of that edge had taken their new values. A ctl register
that sampled ``ctl_phase`` took 0 where the hardware takes 1, and the register block saw the configuration bridge's
done in the same core edge in which the bridge raised it. Its AXI4-Lite responses to partition words therefore came
one ctl cycle (16.7 ns) earlier in RTL simulation than in a simulation of the netlist. Function survived, because the
request and done handshake is four-phase.

Fix
---

``ctl_divider`` is now assigned with ``=``. ``ctl_clk`` then rises in the same step as the core edge, before any
nonblocking update lands, so every ctl register samples core state from before the edge. The divider drives only the
ctl root mux, so the blocking update races with no other reader. A small Verilator test of the same structure (a core
counter, the divider, two kit ``sg13g2_mux2_2`` models and a ctl register) showed the ctl register taking the count
from after the edge with ``<=`` and from before it with ``=``.

The hardware does not change. The top synthesized by the flow from the RTL before the fix (6545466) and after it
(bfc9546, the build of the thirteenth pass) gives netlists that are equal line for line once Yosys's ``src``
attributes, whose line numbers moved by three, are removed (16,306 cell instances in each).

Test
----

``tests/unit/top/tb_ctl_sampling.sv`` builds the whole top and binds ctl registers into it that sample ``ctl_phase``,
the bridge's done and read data, POOL, the counters and the context states at every ctl edge. Each sample must equal
the value at the preceding falling core edge, the sampled ``ctl_phase`` must be 1, and the run fails if done or the read
data never changed at a ctl edge. ``make unit-top`` runs it.

.. code-block:: text

   before the fix (TOP_RTL set to the old dsmac.sv)
   ERROR 358000: ctl_phase sampled as 0 at a ctl edge
   tb_ctl_sampling: 774 ctl edges checked, ctl_phase not 1 at 774 of them
   tb_ctl_sampling: config_done changed at 74 ctl edges, sampled wrong at 74
   tb_ctl_sampling: config_read_data changed at 49 ctl edges, sampled wrong at 49
   tb_ctl_sampling FAIL: exit status 1

   after the fix
   tb_ctl_sampling: 848 ctl edges checked, ctl_phase not 1 at 0 of them
   tb_ctl_sampling: config_done changed at 74 ctl edges, sampled wrong at 0
   tb_ctl_sampling: config_read_data changed at 49 ctl edges, sampled wrong at 0
   tb_ctl_sampling PASS

The top-level testbench passes unchanged on the fixed RTL (``signoff run signoff/dsmac.toml --only
lock,design,bench``, 19 of 19 bench items).

Weaknesses
----------

- The run sends no frames, so POOL, the counters and the context states never change at a ctl edge and their
  comparison checks nothing. Only ``ctl_phase``, done and the read data tell the two versions apart.
- The sampling registers are the bench's own, on the same ``ctl_clk`` net, not the flops inside ``dsmac_registers``.
  A later ctl register behind another clock path, a clock gate for example, is not covered.
- Nothing checks that ``ctl_divider`` keeps no reader besides the ctl root, on which the fix relies.
- With random two-state start values the ctl reset synchronizer can miss the first reset, because ``ctl_clk`` stops
  in reset, and a stale partition request then hangs the bridge. The bench resets the core twice at power-up. The
  hardware's resets act on level and are not affected, but the top-level testbench would meet the same hang if it
  were run with random start values.
- Only Verilator, the project's simulator, was run.
