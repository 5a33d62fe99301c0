# Timing after the tree
# Port delays count from the mean register arrival once the tree is built,
# so the constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

if { [info exists ::env(CLOCK_PAD_TCL)] && $::env(CLOCK_PAD_TCL) != "" } {
  source $::env(CLOCK_PAD_TCL)
}

report_clock_latency -clocks [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
