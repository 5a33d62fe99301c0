# Routing resources
# Metal2 carries most cell pins, so global routing leaves it well short of
# full and spreads the demand upward. The placer never sees these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top's band is sparse but for the pin gap in the SRAM row, where 32
# global cells stayed over capacity on Metal3 at the partition's values.
if { [[ord::get_db] findMaster dsmac_group] != "NULL" } {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment TopMetal1 0.15
  source $::env(FLOW_SCRIPTS)/partition_ports.tcl
}
