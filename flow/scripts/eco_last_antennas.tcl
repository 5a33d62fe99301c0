# Antenna rounds on the routed result of a hold-only round
# A hold-only round runs no antenna repair of its own (eco.tcl), and the top's
# last hold round routes its nets again with none to follow. In the eleventh
# pass it left u_buffer/word_data[57] at a ratio of 274 on Metal3 against 200
# (sign-off's antenna check). Only diodes and the wires that they touch change.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

remove_fillers
global_route -start_incremental
global_route -end_incremental

source $::env(ECO_ANTENNA_TCL)
eco_hook_antennas
if { [check_antennas] } {
  error "eco last antennas: antenna violations left after the rounds"
}

filler_placement $::env(FILL_CELLS)

# Supplies of the new cells
# The trunk's dont_touch cells are released for the connection only, as in
# eco.tcl.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
source $::env(FLOW_SCRIPTS)/unique_names.tcl
check_placement
write_db $::env(ECO_OUT)
