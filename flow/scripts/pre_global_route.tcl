# Routing resources
# Metal2 carries most cell pins, so global routing leaves it well short of
# full and spreads the demand upward. The placer never sees these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if { $::env(MAX_ROUTING_LAYER) == "TopMetal1" } {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if { [[ord::get_db] findMaster dsmac_group] != "NULL" } {
  source $::env(FLOW_SCRIPTS)/partition_antennas.tcl
}
