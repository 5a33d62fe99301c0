# dsmac_group, scan shift mode

# Clocks
# The top's core root selects scan_clk in this mode, so core_clk carries the scan clock too.
create_clock -name scan -period 40.0 [get_ports {core_clk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.5 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# Test controls
# scan_mode selects scan_clk at the grp root and passes the raw resets, scan_en selects every scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets stay released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n grp_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Every port that toggles while shifting
# The top's shift budget of 16 ns grows by its 4 ns of wire to our pins.
set scan_outside [at_mean_arrival scan]
set shift_inputs [get_ports {scan_in* frm_ready cfg_valid cfg_write cfg_address* cfg_write_data* demod_data* demod_valid* demod_sync* demod_error*}]
set_input_delay {*}$scan_outside -max 20.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 20.0 [all_outputs]
set_output_delay {*}$scan_outside -min -0.3 [all_outputs]

# Flops outside the chains
# The reset synchronizers and the first stage of every two-flop synchronizer stay out of the chains. The second stage
# of a two-flop synchronizer (data_out) is a scan flop in a chain, so *second_stage* below matches the reset
# synchronizers only. While the chains shift, scan_en holds every scan flop on its scan input, and the flops left out
# reach only data inputs that the scan muxes deselect and reset pins that scan_mode bypasses, so nothing that a shift
# depends on is captured by them. Their hold between the core and grp trees is not checked in this mode; their setup
# still is.
set_false_path -hold -to [get_pins -hierarchical {*first_stage*/D *second_stage*/D}]
