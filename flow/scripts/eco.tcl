# Timing ECO on the routed database
# Setup, slew and fanout are mended at the slow corner and hold at the fast
# one, with both corners loaded unless ECO_CORNERS names one.
# Parasitics come from the routed wires, and the wires of every net whose pins
# changed are routed again.
set corners $::env(ECO_CORNERS)
if { [llength $corners] > 1 } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_spef $::env(ECO_SPEF)
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_fanout -violators

remove_fillers
set before [net_pins $block]
global_route -start_incremental


# Setup, slew and clock fanout at the slow corner
# The tree builder leaves some roots of gated trees with up to 32 loads against
# the kit's fanout limit of 8, so their loads are split among new buffers of
# the same kind, eight at a time, in order along the row.
if { [lsearch $corners slow] >= 0 } {
  set split 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if { [llength $loads] <= 8 } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set group 0
    for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
      set pins {}
      foreach load [lrange $loads $first [expr { $first + 7 }]] {
        set iterm [lindex $load 1]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins \
        -buffer_name [$inst getName]_split_$group -net_name [$net getName]_split_$group
      incr group
    }
    incr split
  }
  puts "eco: $split clock buffers over fanout 8 split"
  repair_design -match_cell_footprint
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# Hold at the fast corner
if { [lsearch $corners fast] >= 0 } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}

detailed_placement
set after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $after $name] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] != [dict get $after $name] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Antennas on the rerouted nets
# The new hold buffers on the scan inputs hang long Metal3 wires on their
# gates, so diodes are added and the router runs again until none is missing.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
