# dsmac, functional mode

# Clocks
create_clock -name core -period 8.333 [get_ports core_clk]

# ctl is core divided by two at the core root. It is created on the output of its clock_mux, because the tree builder
# fails on a clock created at the divider flop's own output.
create_generated_clock -name ctl -source [get_ports core_clk] -divide_by 2 [get_pins u_ctl_root/u_cell/X]

foreach group {0 1 2 3} {
    create_clock -name grp$group -period 17.98 [get_ports grp${group}_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 0.5 [get_clocks {ctl grp*}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode low selects the functional clock at every root and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is held low so that the crossing check sees no scan mux in front of a synchronizer.
# The flow exports SCAN_ENABLE_FREE=1 to leave it free, so that shift paths get hold repair at these clocks.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# AXI4-Stream and ctl_phase on core
set core_outside [at_mean_arrival core]
set_input_delay {*}$core_outside -max 4.8 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set core_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid ctl_phase}]
set_output_delay {*}$core_outside -max 4.2 $core_outputs
set_output_delay {*}$core_outside -min -0.8 $core_outputs

# AXI4-Lite on ctl
set ctl_outside [at_mean_arrival ctl]
set ctl_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set ctl_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$ctl_outside -max 8.3 $ctl_inputs
set_input_delay {*}$ctl_outside -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_outside -max 8.0 $ctl_outputs
set_output_delay {*}$ctl_outside -min -0.8 $ctl_outputs

# Demodulator groups on grp0 to grp3
# These budgets count from the grp<g>_clk pin, not from the registers.
foreach group {0 1 2 3} {
    set demod_inputs [get_ports "demod${group}_data* demod${group}_valid* demod${group}_sync* demod${group}_error*"]
    set_input_delay -clock grp$group -max 13.1 $demod_inputs
    set_input_delay -clock grp$group -min 8.6 $demod_inputs
}

# Scan ports
# Partition g has chains 12g to 12g+11, the last two on its grp clock. Chains 48 to 57 are our core chains and 58, 59
# our ctl chains. These delays take effect only while scan_en is free.
proc scan_ports {direction bits} {
    get_ports [lmap bit $bits { string cat scan_ $direction {[} $bit {]} }]
}

set core_chains {0 1 2 3 4 5 6 7 8 9 12 13 14 15 16 17 18 19 20 21 24 25 26 27 28 29 30 31 32 33 36 37 38 39 40 41 42 43 44 45 48 49 50 51 52 53 54 55 56 57}
set_input_delay {*}$core_outside -max 4.167 [scan_ports in $core_chains]
set_input_delay {*}$core_outside -min 0.0 [scan_ports in $core_chains]
set_output_delay {*}$core_outside -max 4.167 [scan_ports out $core_chains]
set_output_delay {*}$core_outside -min 0.0 [scan_ports out $core_chains]
set_input_delay {*}$ctl_outside -max 8.333 [scan_ports in {58 59}]
set_input_delay {*}$ctl_outside -min 0.0 [scan_ports in {58 59}]
set_output_delay {*}$ctl_outside -max 8.333 [scan_ports out {58 59}]
set_output_delay {*}$ctl_outside -min 0.0 [scan_ports out {58 59}]
foreach group {0 1 2 3} {
    set grp_outside [at_mean_arrival grp$group]
    set grp_chains [list [expr {12 * $group + 10}] [expr {12 * $group + 11}]]
    set_input_delay {*}$grp_outside -max 8.99 [scan_ports in $grp_chains]
    set_input_delay {*}$grp_outside -min 0.0 [scan_ports in $grp_chains]
    set_output_delay {*}$grp_outside -max 8.99 [scan_ports out $grp_chains]
    set_output_delay {*}$grp_outside -min 0.0 [scan_ports out $grp_chains]
}

# Scan inputs of the partitions' core chains in this mode
set partition_chains [lsearch -all -inline -not -regexp $core_chains {^(4[89]|5[0-7])$}]
# Here scan_en is held at 0, so no scan flop selects its scan input and no scan_in bit reaches a register's data: the
# scan_in ports are not data of any clock in this mode. The partitions' timing views carry the setup arcs of their scan
# inputs without that condition, so the paths from the core chains' scan inputs to u_group*/scan_in were timed against
# 4.167 ns (-2.325 ns at the slow corner in the second pass). Their setup is not checked in this mode; their hold check
# stays, as on every clocked port, and shift mode times them against the shift clock. Proof that the select blocks
# them: 'make scan-func-proof' ties scan_en and scan_mode low in each final netlist and finds no register whose next
# state depends on a scan_in bit. The grp chains (12g+10, 12g+11) keep their setup here: in shift the grp clock pins
# are held low, so the partition views time those inputs only in this mode. Our own chains 48 to 59 need no such line,
# since the same case analysis blocks their scan muxes in our netlist, as it does inside the partition under the
# partition's own constraints. While scan_en is free in the flow (below), the line also keeps the flow from buffering
# scan inputs across the die for a budget that applies only in shift mode.
set_false_path -setup -from [scan_ports in $partition_chains]

# scan_en while free
# While scan_en is free in the flow it is a quasi-static test input, not data of any clock: a delay on core, ctl and the
# grp clocks would put it under the 6.0 ns crossing bounds with its own external delay, which fails by construction.
# It gets only a bound from the pin to every scan mux, clock gate and partition pin, 6.0 ns, and no hold check.
if {$scan_enable_free} {
    set_max_delay 6.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Resets
# core_rst_n and grp0_rst_n to grp3_rst_n are asynchronous. In this mode they reach only reset synchronizers and the
# two-flop synchronizers in the partitions, so we bound the whole route from the pin to those flops.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n grp*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n grp*_rst_n}]
