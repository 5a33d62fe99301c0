First full sign-off of both levels
==================================

Both levels went through the whole sign-off command in modes func and shift
at the slow, typical and fast corners (``signoff run`` with every check, with
``--record``), the partition on its routed database after the timing ECO, the
top on its routed database without it. The top's ECO session was left out for
time, so the top shows the state after detailed routing.

Partition
---------

The partition's ECO (both corners in one session, parasitics from a session
of their own) split 12 clock roots of gated trees over fanout 8, buffered 9
nets, resized 2 cells for setup and added 272 hold buffers, then routed 2,029
nets again to 0 violations. The flow's final report then read no setup or
hold violation with nominal parasitics (worst setup slack +0.06 ns).

Sign-off passed lock, design, size, placement, structure, crossings, grid,
parasitics, corners, bench, equivalence, LVS, exceptions, constrained, clocks,
sdc, routing, coverage, power, IR, macros, gate simulation, DRC (4,252 s) and
mutants (26 passed in all, verdict FAIL), and failed:

.. code-block:: text

   FAIL  antenna      6 nets break an antenna rule: scan_in[11] on Metal3 at hold20716/A (ratio 375.11),
                      scan_in[1] on Metal3 at hold20583/A (ratio 1020.94), ...
   FAIL  electrical   slew: u_bpi_decrypt/u_key_store/u_macro/A_ADDR[0] 0.6294 ns (at most 0.5952)
                      port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[10], scan_out[11], ...
   FAIL  slack        setup/func/slow: -0.230 ns, u_bpi_decrypt/u_aes/state[80] to result_data[108], 16 endpoints
                      hold/shift/slow: -0.678 ns, demod_data[16] to g_ingest[2].u_ingest/pin_data[0], 45 endpoints
                      output_hold/shift/fast: -0.147 ns, u_group_config/counter[254] to scan_out[9], 8 endpoints

The antenna breaks are on nets that the ECO routed again; the ECO now repairs
antennas after its route and routes once more until none is left. The setup
miss is on a path that the ECO saw as met with nominal parasitics, where
sign-off extracts maximum RC at the slow corner. In shift mode the data pins of
scan flops are timed although ``scan_en`` deselects them, so the demodulator
inputs show hold misses there.

Top
---

.. code-block:: text

   FAIL  structure    14 unread inputs (s_axil_araddr[1:0], arprot, awaddr[1:0], awprot, wstrb)
   FAIL  grid         320 supply pins are on no net of their kind: trunk_leaf_0/VDD, ...
   ERROR ir           the current of trunk_leaf_0, core_sram_tap_1_rep_2, ... cannot be counted
   FAIL  crossings    36 crossings with no [[crossing]] entry: grp0_rst_n to u_group0.grp_rst_n, ...;
                      core_rst_n reaches u_group0.core_rst_n, which is no flip-flop
   FAIL  electrical   slew: ANTENNA_34/A 8.835 ns (at most 2.507); capacitance: input3787/X 980.7 fF (at most 600);
                      fanout: clkbuf_0_u_buffer/gen_input[0].u_input/_020_/X 16 (at most 8)
   FAIL  lvs          13344 faults at the edge of RM_IHPSG13_1P_512x64_c2_bm_bist: a wire touches its inner Metal1
                      at (1927.60, 139.86), ...; 928 at the 512x16; the partition has no passing run to vouch for it
   FAIL  slack        setup/func/slow: -3.043 ns, scan_in[36] to u_group3/scan_in[0], 52 endpoints
                      hold/func/slow: -0.249 ns, u_buffer/u_writer/write_data[63] to u_bank2 A_DIN[63], 13 endpoints
                      output_hold/func/slow: -0.822 ns, u_group1/scan_out[9] to scan_out[21], 15 endpoints

The unread inputs are the ones the interface ignores and are now listed with
their reason (``--only structure`` passes). The trunk's cells were added after
the grid, and only the ECO's ``global_connect`` would have tied them; the
trunk stage now ties them itself, and the ir error follows from the same
cause. The trunk had also named its nets like their cells, which stopped
Yosys on the final netlist until the nets were renamed (``unique_names.tcl``,
now part of the trunk stage). The other checks (lock, design, size,
placement, antenna, bench, equivalence, RTL match, parasitics, corners,
coverage, exceptions, clocks, constrained, sdc, power, macros, gate
simulation, routing, mutants) passed. DRC, with the extra rules in tiles, had
run for over an hour and was still running when this record was written, so
the top's run has no verdict line and no recorded figures in
``runs/signoff.csv``.

Project reports on the same databases
-------------------------------------

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - scan shift, partition and top
     - pass: 12 chains (7,787 flops) and 60 chains through four partitions (35,738 flops)
   * - clock report, slow corner, sign-off parasitics
     - core and ctl sinks 3.969 to 4.752 ns, skew 0.783 ns: the skew is met, the 4.3 ns floor is missed by the
       partitions' sinks (3.969 to 4.361 ns) because the routed trunk came out faster than at the tree stage; grp
       1.435 to 1.597 ns, skew 0.143 ns
   * - Gray buses, slow and fast
     - 32 buses, every bit at most 2.155 ns, first stages met; spread over 1.0 ns on the write pointer bus of
       channel 0 in three partitions at slow (bit 6, 1.480 to 1.820 ns); fast passes (0.440 ns)
   * - IR split, typical corner, default activity from the clocks
     - partition VDD 1.350%, VSS 1.512% (against 1.5%, missed) at 101.6 mW; top VDD 0.176%, VSS 0.177%; sums 1.526%
       and 1.689% against 3%. Sign-off's ir, at the workload's 25 mW, reads 0.08% on the partition
   * - flat timing, func, slow corner
     - setup -2.436 ns over 258 core endpoints (worst scan_in[36] into partition 3's first chain flop: the scan
       inputs' 4.167 ns functional budget does not reach across the die), output setup -2.195 ns, ctl -0.169 ns,
       hold -0.297 ns over 6 endpoints; the report also failed on its own completeness check (no setup endpoint
       of grp3)
   * - flat timing, func, fast corner
     - setup met (+1.144 ns), hold -0.177 ns over 53 endpoints; completeness check failed (no hold endpoint of ctl)
   * - four-state reset simulation
     - pass
