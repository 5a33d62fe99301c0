# Setup touch-up on the routed database, by sizing only
# The functional round repairs setup before its antenna diodes and rerouted
# wires exist: at the partition it left +0.064 ns on sign-off's parasitics,
# and sign-off then read -0.083 ns over 5 AES endpoints (third pass). This
# round reads the finished wires, sizes cells on the failing paths and routes
# only the nets whose pins moved, so no new long wire appears.
define_corners slow fast
foreach corner { slow fast } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]

proc pin_places { block } {
  set places [dict create]
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]"
    }
    dict set places [$net getName] [lsort $terms]
  }
  return $places
}

# Sizing
remove_fillers
set start [pin_places $block]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement

# Nets whose pins moved or changed cell
set end [pin_places $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $end $name] } {
    continue
  }
  if { ![dict exists $start $name] || [dict get $start $name] != [dict get $end $name] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco_setup: $touched nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Antennas
set rounds 0
while { $rounds < 3 && [check_antennas] } {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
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
