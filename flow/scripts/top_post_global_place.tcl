# The top's hook after global placement: the shared one, then its port buffers
source $::env(FLOW_SCRIPTS)/post_global_place.tcl
source $::env(FLOW_SCRIPTS)/top_port_buffers.tcl
