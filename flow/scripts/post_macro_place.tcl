# Capture registers, once the macro placer has passed
# The macro placer refuses fixed cells, so the capture flops are fixed after it.
source $::env(CAPTURE_TCL)

# Macros stay where the floorplan fixed them
source $::env(FLOW_SCRIPTS)/checks.tcl
check_macros
