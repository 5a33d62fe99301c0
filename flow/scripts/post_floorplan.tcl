# Scan flops, macros and pins, then the checks that stop the flow
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(SCAN_SCRIPT)
source $::env(FLOORPLAN_TCL)
check_macros
check_endpoints
