# Timing ECO on the routed database
# Setup, slew and fanout are mended at the slow corner and hold at the fast
# one, with both corners loaded unless ECO_CORNERS names one. With
# ECO_HOLD_ONLY set (the shift-mode round) only hold is repaired.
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

# Sign-off's parasitics: maximum RC at the slow corner, minimum at the fast one
# (eco_extract.tcl).
if { [llength $corners] > 1 } {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
} else {
  read_spef $::env(ECO_SPEF_[string toupper $corners])
}
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_fanout -violators

remove_fillers
set before [net_pins $block]

# Rows and rails clear of the macros
# Rows that the floorplan left across a macro are cut and their Metal1 rails
# trimmed; the cells on them move to legal rows at the detailed placement
# below, and their nets are routed again.
source $::env(FLOW_SCRIPTS)/macro_rows.tcl
trim_macro_rails 1.0
cut_macro_rows $::env(MACRO_KEEPOUT) 20

global_route -start_incremental

# A hold-only round (shift mode) leaves clocks, ports, slew and setup alone.
set hold_only [expr { [info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY) }]

# Level hook (the partition's core root pads)
if { !$hold_only && [info exists ::env(ECO_PRE_TCL)] && $::env(ECO_PRE_TCL) != "" } {
  source $::env(ECO_PRE_TCL)
}

# Port buffers
# Every port that switches needs a buffer of its own. Scan stitching joins the
# chain ends to their ports directly, so a port whose only load (antenna
# diodes aside) or whose driver is not a buffer gets one next to its pin. A
# port wired to a hardened partition's pin has that partition's own port
# buffer, and scan_mode is held by case analysis in every mode.
set static_ports {}
proc is_buffer_master { master } {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}
set core [$block getCoreArea]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [expr { $hold_only ? {} : [$block getBTerms] }] {
  set net [$bterm getNet]
  if { $net == "NULL" || [lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0 } {
    continue
  }
  if { [lsearch -exact $clock_ports [$bterm getName]] >= 0 || [lsearch -exact $static_ports [$bterm getName]] >= 0 } {
    continue
  }
  set cells {}
  set driver ""
  set partition_pin 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match sg13g2_antenna* [$master getName]] } {
      continue
    }
    if { [$master isBlock] } {
      set partition_pin 1
    }
    if { [$iterm isOutputSignal] } {
      set driver $master
    } else {
      lappend cells $master
    }
  }
  set io [$bterm getIoType]
  if { $partition_pin } {
    continue
  }
  if { $io == "INPUT" } {
    if { [llength $cells] == 0 || ([llength $cells] == 1 && [is_buffer_master [lindex $cells 0]]) } {
      continue
    }
  } elseif { $io == "OUTPUT" } {
    if { $driver == "" || [is_buffer_master $driver] || [string match sg13g2_tie* [$driver getName]] } {
      continue
    }
  } else {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) }]
  set dbu [$block getDbUnitsPerMicron]
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_port_${name} -net_name eco_port_${name}_net
  incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# Drivers at the SRAMs' inputs
# An SRAM's address, control and write data should come from a driver by its
# pins: in the second pass a sg13g2_buf_1 430 um from the key store drove
# A_ADDR[0] at 0.632 ns against the macro's 0.595 ns limit. Each SRAM input
# whose driver stands farther than ECO_MACRO_DRIVER_UM (Manhattan, cell
# origin to pin) gets a sg13g2_buf_4 of its own, 8 um outside the macro's
# keep-out in front of the pin; timing repair below then sizes it.
proc macro_input_buffers { block far_um keepout_um } {
  set dbu [$block getDbUnitsPerMicron]
  set far [expr { round($far_um * $dbu) }]
  set step [expr { round(($keepout_um + 8.0) * $dbu) }]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    set mbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0 } {
        continue
      }
      if { [string match *CLK* [[$iterm getMTerm] getName]] } {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver == "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      if { !$ok } {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      if { abs($dx - $px) + abs($dy - $py) <= $far } {
        continue
      }
      # In front of the nearest macro edge
      set edges [list \
        [list [expr { $py - [$mbox yMin] }] $px [expr { [$mbox yMin] - $step }]] \
        [list [expr { [$mbox yMax] - $py }] $px [expr { [$mbox yMax] + $step }]] \
        [list [expr { $px - [$mbox xMin] }] [expr { [$mbox xMin] - $step }] $py] \
        [list [expr { [$mbox xMax] - $px }] [expr { [$mbox xMax] + $step }] $py]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] gap bx by
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set tag [regsub -all {[^A-Za-z0-9_]} $pin_name _]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin_name] \
        -location [list [expr { double($bx) / $dbu }] [expr { double($by) / $dbu }]] \
        -buffer_name eco_macro_$tag -net_name eco_macro_${tag}_net
      incr count
    }
  }
  return $count
}

# Synchronized Gray pointers
# A pointer flop should drive its first stage and nothing long. Scan
# stitching can end a chain on one, whose Q then carries the wire to the
# chain's port: bit 6 of write pointer 0 arrived 0.5 ns after the rest of its
# bus (second pass, spread 1.46 to 2.01 ns against 1.0). Loads other than
# first stages that stand farther than ECO_SYNC_LOAD_UM from the driver move
# behind a buffer next to it.
proc isolate_sync_drivers { block far_um } {
  set dbu [$block getDbUnitsPerMicron]
  set far [expr { round($far_um * $dbu) }]
  set count 0
  set seen {}
  foreach inst [$block getInsts] {
    if { ![string match *first_stage* [$inst getName]] } {
      continue
    }
    set d [$inst findITerm D]
    if { $d == "NULL" || [$d getNet] == "NULL" } {
      continue
    }
    set net [$d getNet]
    if { [lsearch -exact $seen [$net getName]] >= 0 } {
      continue
    }
    lappend seen [$net getName]
    if { [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set moved {}
    foreach iterm [$net getITerms] {
      if { $iterm == $driver || ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match *first_stage* [$load getName]] || [string match sg13g2_antenna* [[$load getMaster] getName]] } {
        continue
      }
      lassign [$load getLocation] lx ly
      if { abs($lx - $dx) + abs($ly - $dy) > $far } {
        lappend moved [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if { [llength $moved] == 0 } {
      continue
    }
    set tag [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $moved \
      -location [list [expr { double($dx) / $dbu }] [expr { double($dy) / $dbu }]] \
      -buffer_name eco_sync_$tag -net_name eco_sync_${tag}_net
    incr count
  }
  return $count
}

if { !$hold_only } {
  set far_um [expr { [info exists ::env(ECO_MACRO_DRIVER_UM)] ? $::env(ECO_MACRO_DRIVER_UM) : 150 }]
  puts "eco: [macro_input_buffers $block $far_um $::env(MACRO_KEEPOUT)] SRAM inputs given a driver by the pin"
  set sync_um [expr { [info exists ::env(ECO_SYNC_LOAD_UM)] ? $::env(ECO_SYNC_LOAD_UM) : 40 }]
  puts "eco: [isolate_sync_drivers $block $sync_um] synchronizer drivers with their far loads behind a buffer"
}


# Weak drivers on failing paths (ECO_WEAK_DRIVERS)
# At the top, the resequencer's decide cone crosses 200 to 300 um of the
# logic band between single-strength gates: on sign-off's parasitics
# u_reseq/_4400_, a sg13g2_o21ai_1, drove 89 fF at 1.43 ns of slew and took
# 1.61 ns, and two more stages of the same path took 1.07 and 1.22 ns, while
# the path missed by 0.409 ns (fifth pass). Those cells come in no larger
# size, and repair_timing's buffering failed on each of them (RSZ-0075). An
# output pin on a path under the setup margin whose slew exceeds
# ECO_WEAK_SLEW (0.6 ns) at the slow corner gets a sg13g2_buf_8 by the pin,
# which takes every load but a scan chain's next flop, so the wire is driven
# by the buffer. Every path to an endpoint counts, up to 20, since the worst
# launch hides the next. Paths count up to ECO_WEAK_MARGIN (the setup margin
# by default), since the rerouting of this round moves slack on the paths
# just above the margin: u_group3/cfg_read_valid, at +0.046 ns before this
# rule, came to -0.019 ns after it through four sg13g2_buf_2 on 160 to 330 fF
# (sixth pass). Hold at the fast corner is repaired below, after the faster
# nets exist.
proc weak_drivers { block margin slew_limit } {
  set dbu [$block getDbUnitsPerMicron]
  set pins [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" || [sta::is_clock $pin] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $slew_limit } {
        dict set pins [get_full_name $pin] [list $pin $slew]
      }
    }
  }
  set count 0
  dict for {name entry} $pins {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if { ![$other isInputSignal] || [[$other getMTerm] getName] == "SCD" } {
        continue
      }
      lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set tag [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_weak_$tag -net_name eco_weak_${tag}_net
    puts [format "eco: %s (%s), slew %.3f ns, drives its %d loads through eco_weak_%s" $name \
      [[[$iterm getInst] getMaster] getName] $slew [llength $loads] $tag]
    incr count
  }
  return $count
}

if { !$hold_only && [info exists ::env(ECO_WEAK_DRIVERS)] && $::env(ECO_WEAK_DRIVERS) } {
  set slew_limit [expr { [info exists ::env(ECO_WEAK_SLEW)] ? $::env(ECO_WEAK_SLEW) : 0.6 }]
  set weak_margin [expr { [info exists ::env(ECO_WEAK_MARGIN)] ? $::env(ECO_WEAK_MARGIN) : $::env(ECO_SETUP_MARGIN) }]
  puts "eco: [weak_drivers $block $weak_margin $slew_limit] weak drivers given a buffer"
}

# Setup, slew and clock fanout at the slow corner
# The tree builder leaves some roots of gated trees with up to 32 loads against
# the kit's fanout limit of 8, so their loads are split among new buffers of
# the same kind, eight at a time, in order along the row.
if { !$hold_only && [lsearch $corners slow] >= 0 } {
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
  # Static test inputs: the case analysis on scan_mode makes its net a
  # constant, which repair_design leaves alone, so the slew on its 23 pins
  # across the top stayed at 9.2 ns (second pass). The case is lifted for
  # this repair and set again before timing repair.
  set lifted {}
  foreach port { scan_mode } {
    if { [llength [get_ports -quiet $port]] } {
      unset_case_analysis [get_ports $port]
      lappend lifted $port
    }
  }
  # The parasitics are sign-off's, so the slew margin covers only the
  # rerouting of the nets that this session changes.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
  foreach port $lifted {
    set_case_analysis 0 [get_ports $port]
  }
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
# A level may hook its own antenna rounds (ECO_ANTENNA_TCL): a procedure
# eco_hook_antennas runs in place of the rounds below.
if { !$hold_only && [info exists ::env(ECO_ANTENNA_TCL)] && $::env(ECO_ANTENNA_TCL) != "" } {
  source $::env(ECO_ANTENNA_TCL)
}
detailed_route -droute_end_iter 64 -verbose 1

# Antennas on the rerouted nets
# The new hold buffers on the scan inputs hang long Metal3 wires on their
# gates, so diodes are added and the router runs again until none is missing.
# A hold-only round leaves them to the full round that follows it, and
# ECO_ANTENNA_ROUNDS sets how many rounds a level takes (three by default).
set antenna_rounds [expr { [info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3 }]
set rounds 0
if { [llength [info procs eco_hook_antennas]] } {
  eco_hook_antennas
} else {
  while { !$hold_only && $rounds < $antenna_rounds && [check_antennas] } {
    repair_antennas
    detailed_route -droute_end_iter 64 -verbose 1
    incr rounds
  }
}
filler_placement $::env(FILL_CELLS)
# global_connect leaves dont_touch cells alone, and the top's trunk cells are
# dont_touch: their supply pins stayed on no net in the second pass (grid
# check, 320 pins). They are released for the connection only.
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
puts "eco: [llength $held] dont_touch cells tied to the grid with the rest"
source $::env(FLOW_SCRIPTS)/unique_names.tcl
check_placement
write_db $::env(ECO_OUT)
