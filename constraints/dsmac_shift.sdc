# dsmac, scan shift mode

# Clocks
# scan_clk reaches every root through its clock_mux: core at the core_clk pin, ctl after the divider, and grp inside
# each partition.
create_clock -name scan -period 40.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.5 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# Each partition's grp root selects scan_clk here, so the group clock pins drive nothing that is timed. They are held
# still rather than given a delay, because the partition views treat grp_clk as a clock pin.
set_case_analysis 0 [get_ports grp*_clk]

# Test controls
# scan_mode selects scan_clk at every root and passes the raw resets, scan_en selects every scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets stay released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n grp*_rst_n}]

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
set scan_outside [at_mean_arrival scan]
set shift_inputs [get_ports {scan_in* m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready demod*}]
set_input_delay {*}$scan_outside -max 16.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 16.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
