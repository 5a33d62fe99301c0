# Last ECO round on the routed database: sizing, hold and (at the top) slew
# The functional round repairs setup before its antenna diodes and rerouted
# wires exist: at the partition it left +0.064 ns on sign-off's parasitics,
# and sign-off then read -0.083 ns over 5 AES endpoints (third pass). This
# round reads the finished wires, sizes cells on the failing paths and routes
# only the nets whose pins moved, so no new long wire appears.
# Corners
# The top's ctl clock is generated, and with both corners loaded its latency
# mixes them: this round read -0.604 ns setup and -0.159 ns hold at ctl
# registers that one corner a session reads at +0.356 and +0.520 (fourth
# pass). The top's round therefore loads the slow corner alone
# (ECO_CORNERS), and hold is repaired only where the fast corner is loaded.
set corners [expr { [info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast" }]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Pointer flops behind a port buffer
# The functional round buffers a chain end at its port with insert_buffer
# -net, which moves every load behind the buffer. Where the chain ends on a
# synchronized pointer bit, the first stage was then fed from the die edge:
# bit 6 of write pointer 0 reached a spread of 1.995 ns against 1.0 (third
# pass). The first stage goes back to the pointer flop's net, and the port
# buffer's input moves behind a buffer by the flop.
set rejoined 0
foreach inst [$block getInsts] {
  if { ![string match *first_stage* [$inst getName]] } {
    continue
  }
  set d [$inst findITerm D]
  if { $d == "NULL" || [$d getNet] == "NULL" } {
    continue
  }
  set port_net [$d getNet]
  if { [llength [$port_net getBTerms]] == 0 } {
    continue
  }
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] && [string match eco_port_* [[$iterm getInst] getName]] } {
      set port_buffer [$iterm getInst]
    }
  }
  if { $port_buffer == "" } {
    continue
  }
  set pointer_net [[$port_buffer findITerm A] getNet]
  set pointer_flop ""
  foreach iterm [$pointer_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pointer_flop [$iterm getInst]
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $d disconnect
  $d connect $pointer_net
  $inst setDoNotTouch $held
  lassign [$pointer_flop getLocation] flop_x flop_y
  set dbu [$block getDbUnitsPerMicron]
  set tag [regsub -all {[^A-Za-z0-9_]} [$pointer_net getName] _]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$port_buffer getName]/A"] \
    -location [list [expr { double($flop_x) / $dbu }] [expr { double($flop_y) / $dbu }]] \
    -buffer_name eco_sync_$tag -net_name eco_sync_${tag}_net
  puts "eco_setup: [$inst getName] back on [$pointer_flop getName], [$port_buffer getName] behind eco_sync_$tag"
  incr rejoined
}
puts "eco_setup: $rejoined first stages taken back from port buffers"

# Slew and capacitance on the finished wires
# The top's functional round reads its own new nets as bare pins, and once
# they were routed wire17525 drove 481.9 fF and partition antenna diodes saw
# up to 3.1 ns of slew (third pass). Here every net but this round's own
# carries sign-off's extraction. scan_mode's case is lifted for the repair,
# as in the functional round.
#
# repair_design counts an antenna diode as a load. In the fourth pass it split
# nets of bank 1's write data for fanout and put a sg13g2_buf_1 on 840 um of
# wire that this round cannot estimate, and sign-off read 2.0 ns of slew at
# A_DIN[29]. Sign-off leaves diodes out of fanout, so they leave their nets
# for the repair and come back on the net of the load that each stands
# nearest to.
proc eco_nearest_load { iterm } {
  lassign [$iterm getAvgXY] - x y
  set nearest ""
  set best 0
  foreach other [[$iterm getNet] getITerms] {
    if { $other == $iterm || ![$other isInputSignal] || [[[$other getInst] getMaster] getName] == "sg13g2_antennanp" } {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    if { !$found } {
      continue
    }
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $other
      set best $distance
    }
  }
  return $nearest
}

if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "sg13g2_antennanp" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } || [$iterm getNet] == "NULL" } {
        continue
      }
      lappend diodes [list $iterm [$iterm getNet] [eco_nearest_load $iterm]]
      $iterm disconnect
    }
  }
  puts "eco_setup: [llength $diodes] antenna diodes off their nets for repair_design"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set lifted [get_ports -quiet scan_mode]
  if { [llength $lifted] } {
    unset_case_analysis $lifted
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
  if { [llength $lifted] } {
    set_case_analysis 0 $lifted
  }
  set moved 0
  foreach entry $diodes {
    lassign $entry iterm net load
    if { $load != "" && [$load getNet] != $net } {
      set net [$load getNet]
      incr moved
    }
    $iterm connect $net
  }
  puts "eco_setup: antenna diodes back, $moved of them on the net that now feeds their nearest load"

  # Capacitance with the diodes back
  # Sign-off counts a diode as capacitance, and the functional round's antenna
  # rounds add diodes after its own repair: a sg13g2_buf_2 on config write
  # data across two partitions drove 622.7 fF against 600 fF (sixth pass). A
  # buffer or inverter still over its limit is replaced by the next size.
  set sizes {1 2 4 8 16}
  set resized 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set over {}
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin] } {
        lappend over $name
      }
    }
    if { [llength $over] == 0 } {
      break
    }
    foreach name [lsort -unique $over] {
      set inst [$block findInst $name]
      if { $inst == "NULL" || [$inst isDoNotTouch] } {
        puts "eco_setup: $name over its capacitance limit, not resized"
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] || [lsearch $sizes $size] < 0 } {
        puts "eco_setup: $name ($master) over its capacitance limit, not resized"
        continue
      }
      set next [lindex $sizes [expr { [lsearch $sizes $size] + 1 }]]
      if { $next == "" } {
        puts "eco_setup: $name ($master) over its capacitance limit at the largest size"
        continue
      }
      replace_cell $name ${family}_$next
      puts "eco_setup: $name over its capacitance limit with its diodes, $master to ${family}_$next"
      incr resized
    }
  }
  puts "eco_setup: $resized drivers resized for capacitance with their diodes"
}

# Sizing only
# A pin swap or a removed buffer leaves its net partly annotated, and repair
# then reads slack that the wires do not have. The third pass's round read
# +0.102 ns after 12 swaps, and sign-off found -0.043 ns; a replay of its
# repair left 28 nets partly annotated.
# At the top, partition outputs that drive long top wires need a buffer, so
# buffering is allowed there (ECO_SETUP_BUFFERING).
if { [info exists ::env(ECO_SETUP_BUFFERING)] && $::env(ECO_SETUP_BUFFERING) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning -verbose
}
report_parasitic_annotation

# Drivers for registers with far loads (ECO_REGISTER_DRIVERS)
# At the top, placement left the resequencer's decide_seq registers 400 to
# 900 um east of the context logic that they feed: decide_seq[9], a
# sg13g2_sdfrbpq_1, drove 0.271 pF at 1.4 ns of slew, and sign-off read
# -0.731 ns over the 125 endpoints behind it (fifth pass). repair_timing
# could not buffer those nets (RSZ-0075 on every driver of the path), and the
# cone's o21ai_1 and nand4_1 come in no larger size. A register that starts a
# path under the setup margin and has a load more than ECO_REGISTER_REACH um
# away gets a sg13g2_buf_8 by its output, which takes every load but the
# scan chain's next flop. Every startpoint of a path under the margin counts,
# up to 20 to an endpoint, since the worst launch hides the next.
if { [info exists ::env(ECO_REGISTER_DRIVERS)] && $::env(ECO_REGISTER_DRIVERS) } {
  set reach [expr { [info exists ::env(ECO_REGISTER_REACH)] ? $::env(ECO_REGISTER_REACH) : 300 }]
  set dbu [$block getDbUnitsPerMicron]
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 20 -unique_paths_to_endpoint \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if { $cell != "" } {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set driven 0
  dict for {name cell} $registers {
    # The database escapes the brackets that the timer's names leave bare.
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || ![[$inst getMaster] isSequential] || [$inst isDoNotTouch] } {
      continue
    }
    set q [$inst findITerm Q]
    if { $q == "NULL" || [$q getNet] == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set pins {}
    set far 0
    foreach iterm [[$q getNet] getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SCD" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) > $reach * $dbu } {
        set far 1
      }
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if { !$far || [llength $pins] == 0 } {
      continue
    }
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_drive_$tag -net_name eco_drive_${tag}_net
    puts "eco_setup: $name drives its [llength $pins] loads through eco_drive_$tag"
    incr driven
  }
  puts "eco_setup: $driven registers given a driver for far loads"
}

if { [lsearch $corners fast] >= 0 } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  report_parasitic_annotation
}

# Legalize only what changed
# Unchanged cells are locked, so only resized and new cells move and fewer
# nets are routed again.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_setup: [llength $locked] cells held in place"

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
# A level may bring its own rounds (ECO_ANTENNA_TCL), as in eco.tcl.
if { [info exists ::env(ECO_ANTENNA_TCL)] && $::env(ECO_ANTENNA_TCL) != "" } {
  source $::env(ECO_ANTENNA_TCL)
  eco_hook_antennas
} else {
  set rounds 0
  while { $rounds < 3 && [check_antennas] } {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1
    incr rounds
  }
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
