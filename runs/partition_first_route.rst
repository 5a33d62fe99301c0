Partition, first route and sign-off
===================================

The first routed partition came from the placement of this session before the
scan chains were stitched (the chains' ports were still tied), with the clock
tree of ``partition_clock_tree`` (buffers 300 um apart). Global routing with
the adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 ended without
overflow (Metal2 55%, Metal3 52%, Metal4 18%, Metal5 12%) in 635 s, and
detailed routing reached 0 violations after six iterations, with 2.49 m of
wire and 360,521 vias. Antenna repair added 57 diodes at global routing and 2
after detailed routing.

The full sign-off run on that database passed lock, design, size, antenna,
grid, crossings, equivalence, macros, bench, LVS, routing, placement,
parasitics, corners, clocks, constrained, exceptions, sdc, coverage, DRC, power
and gate simulation. It failed in three groups:

.. code-block:: text

   FAIL  structure    20 constant outputs, 12 unread inputs (the unstitched scan ports),
                      and an allowance for lockup latches that matches nothing
   FAIL  electrical   fanout: 12 pins over; worst clkbuf_0_u_bpi_decrypt/_4366_/X 32 (at most 8)
                      slew: u_bpi_decrypt/u_key_store/u_macro/A_ADDR[1] 0.6149 ns (at most 0.5952)
   FAIL  slack        setup/func/slow: -0.188 ns, cfg_write to u_group_config/_4417_/GATE, 8 endpoints
                      output_hold/func/fast: -0.358 ns, u_frame_output/queue_head[19] to frm_data[10], 100 of 100
                      hold/func/fast: -0.023 ns into u_bpi_decrypt/u_key_store/u_macro/A_ADDR[3], 2 endpoints
                      hold/shift/slow: -0.664 ns, u_buffer_reader/read_gray[26] to a first synchronizer stage, 76

Each has its fix in the flow or the constraints:

* The eight configuration read bits that no word sets are allowed as constant
  outputs with their reason, the lockup allowance is gone, and the scan ports
  are read once the chains are stitched.
* The tree builder leaves some roots of gated trees with 32 loads. The ECO
  stage splits them eight at a time, and its repair fixes the SRAM address
  slew and the setup paths from ``cfg_write`` into the clock gates.
* Output hold at -0.8 ns could not be met together with the 6.0 ns maximum:
  in a session with both corners the repair tool found no room on
  ``frm_data`` (-0.340 ns left). The partition now holds its outputs 0.3 ns and
  the top takes the other 0.5 ns of the boundary's skew (specification,
  Partition port budgets).
* In shift mode the core and grp trees are timed as one clock, and the Gray
  pointers then show hold misses into the synchronizers' first stages. Those
  flops are outside the chains and capture nothing that a shift depends on, so
  the shift constraints leave their hold unchecked (specification, Scan).

The ECO's first version extracted parasitics in its own session and the
detailed router then rejected the annotated wires (``DRT-1010 Unsupported
non-orthogonal wire``); extraction now runs in a session of its own and the
ECO reads its SPEF.
