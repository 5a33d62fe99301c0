# dsmac_group, functional mode

# Clocks
create_clock -name core -period 8.333 [get_ports core_clk]
create_clock -name grp -period 17.98 [get_ports grp_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 0.5 [get_clocks grp]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_mode low selects grp_clk at the grp root and the synchronized resets.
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

# Core side: frm_ and cfg_
# Budgets count from the mean arrival at our core registers. The top's registers may be 0.8 ns away either way; outputs
# hold 0.3 ns of that and the top's hold repair the rest.
set core_outside [at_mean_arrival core]
set core_inputs [get_ports {frm_ready cfg_valid cfg_write cfg_address* cfg_write_data*}]
set core_outputs [get_ports {frm_valid frm_data* frm_channel* frm_first frm_last frm_bytes* frm_status* cfg_ready cfg_read_valid cfg_read_data*}]
set_input_delay {*}$core_outside -max 5.333 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 6.0 $core_outputs
set_output_delay {*}$core_outside -min -0.3 $core_outputs

# Group side: demod_
# The demodulator budget counts from the grp_clk pin, not from our registers.
set demod_inputs [get_ports {demod_data* demod_valid* demod_sync* demod_error*}]
set_input_delay -clock grp -max 13.5 $demod_inputs
set_input_delay -clock grp -min 8.2 $demod_inputs

# Scan ports
# Chains 0 to 9 run on core and 10 and 11 on grp. These delays take effect only while scan_en is free.
set grp_outside [at_mean_arrival grp]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set grp_scan_in [get_ports {scan_in[10] scan_in[11]}]
set grp_scan_out [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 4.167 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.167 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$grp_outside -max 8.99 $grp_scan_in
set_input_delay {*}$grp_outside -min 0.0 $grp_scan_in
set_output_delay {*}$grp_outside -max 8.99 $grp_scan_out
set_output_delay {*}$grp_outside -min 0.0 $grp_scan_out
# scan_en while free
# While scan_en is free in the flow it is a quasi-static test input, not data of either clock: a delay on core and grp
# would put it under the 6.0 ns crossing bound below with its own external delay, which fails by construction. It gets
# only a bound from the pin to every scan mux and clock gate, the crossing bound's 6.0 ns, and no hold check.
if {$scan_enable_free} {
    set_max_delay 6.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Resets
# core_rst_n and grp_rst_n are asynchronous. They reach only the reset synchronizers and the two-flop synchronizers that
# carry each reset into the other domain, so we bound the wire to them and leave release timing to those flops.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {core_rst_n grp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n grp_rst_n}]

# Crossings between core and grp
# Only Gray pointers and single bits through sync_2ff cross. Each bit must reach its first stage within 6.0 ns whatever
# the two trees do, and hold has no meaning between these unrelated clocks.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to [get_clocks grp]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks grp] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks grp]
set_false_path -hold -from [get_clocks grp] -to [get_clocks core]
