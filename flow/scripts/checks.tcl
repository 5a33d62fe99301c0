# Checks that stop the flow

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { [lsearch {FIRM LOCKED} [$inst getPlacementStatus]] < 0 } {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    # Rotated SRAMs would turn their Metal4 supply pins parallel to the Metal5 straps.
    if { [lsearch {R0 MX MY R180} [$inst getOrient]] < 0 } {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if { $other == $inst || [string compare [$other getName] $name] < 0 } {
        continue
      }
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
           && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if { [llength $faults] } {
    foreach fault $faults {
      puts "illegal macro: $fault"
    }
    utl::error FLW 910 "[llength $faults] illegal macro placements"
  }
  puts "check: [llength $macros] macros fixed, inside the core and apart"
}

proc check_endpoints { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set report [utl::teeStringEnd]

  # The timer also lists pins that only a set_max_delay from an unclocked port
  # bounds, though it reports a slack for them; those count as constrained. A
  # data pin that a tie cell holds has no path to time and is left out.
  set faults {}
  set tied 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Warning:*" $name] } {
      continue
    }
    set pins [get_pins -quiet $name]
    if { [llength $pins] == 0 } {
      set pins [get_ports -quiet $name]
    }
    if { [llength $pins] == 1 && [get_property $pins slack_max] != "INF" } {
      continue
    }
    if { [llength $pins] == 1 && [tied_pin $pins] } {
      incr tied
    } else {
      puts "unconstrained: $name"
      lappend faults $name
    }
  }
  if { [llength $faults] } {
    utl::error FLW 911 "timing setup is incomplete at [llength $faults] pins (unconstrained endpoints, unclocked flops or loops above)"
  }
  puts "check: every endpoint constrained and every flop clocked ($tied tied data pins left out)"
}

# A pin is tied when a tie cell drives it, or a partition output that its
# timing model leaves without arcs (the scan outputs before stitching).
proc tied_pin { pin } {
  if { [string first / [get_full_name $pin]] < 0 } {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { [llength $net] != 1 } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if { [string match sg13g2_tie* [get_property $cell ref_name]] } {
      return 1
    }
    if { ![string match sg13g2_* [get_property $cell ref_name]]
         && [llength [get_timing_edges -to $driver]] == 0 } {
      return 1
    }
  }
  return 0
}

proc check_supplies { } {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        if { $faults < 20 } {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr faults
      }
    }
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    if { [llength [$net getBTerms]] == 0 } {
      puts "unconnected supply: net [$net getName] has no supply pin"
      incr faults
    }
    utl::teeStringBegin
    set status [catch { check_power_grid -net [$net getName] -floorplanning } message]
    set report [utl::teeStringEnd]
    if { $status || [regexp {WARNING PSM} $report] } {
      puts "unconnected supply: grid of [$net getName] is not whole: $message"
      incr faults
    }
  }
  if { $faults } {
    utl::error FLW 912 "$faults unconnected supply pins or grids"
  }
  puts "check: every supply pin on its net and every grid joined to its pins"
}
