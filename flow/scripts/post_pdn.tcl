# Supplies
source $::env(FLOW_SCRIPTS)/checks.tcl
check_macros
check_supplies
