# Electrical round of the top on its finished wires: slew and capacitance
# The last round (eco_setup.tcl) mends slew and capacitance with repair_design,
# which judges a net by the Steiner tree of its pins, and it reads its own new
# nets as bare pins. Sign-off of the sixth pass (run 6b) still read slew over
# the limit of 2.507 ns at 14 pins (worst 4.353 ns) and 356.9 fF on a
# sg13g2_buf_1 that the last round had added. The slew misses sat on 21 nets
# that the functional round had routed around the partitions: with Metal3
# full across the logic band above the reorder window's SRAM (x 2360 to
# 2630 um), the global router sent them up a channel, along the north strip
# and down again, 5 to 8 mm of wire for 1.0 to 1.9 mm between their pins
# (u_buffer/u_writer/net12378: 7,684 um for 1,623 um, 0.894 pF behind a
# sg13g2_buf_4). A global route of those nets alone took the same way again,
# and no repair by the pins' tree can see that wire.
#
# This round reads sign-off's extraction of the last round's result, so every
# net carries its wires, and mends what is over:
# - a net with more than ECO_REPEATER_SPAN um of wire and a load's slew near
#   the limit, or its driver over its capacitance limit, gets a
#   sg13g2_buf_16 repeater at most every ECO_REPEATER_SPAN um along its own
#   route, each on a row, so that the new pieces follow the old path and
#   none crosses the full band;
# - a driver still over its limits on a shorter net takes the next size of
#   buffer or inverter, or a sg13g2_buf_8 by its pin if it is a logic cell.
# Unchanged cells stay in place, and only the nets whose pins changed are
# routed again. Slow corner only, as in the last round.
set corners slow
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
set dbu [$block getDbUnitsPerMicron]
set span [expr { [info exists ::env(ECO_REPEATER_SPAN)] ? $::env(ECO_REPEATER_SPAN) : 2500 }]
set repeater_cell sg13g2_buf_16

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

remove_fillers
set start [pin_places $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Routed wire as straight pieces: the router writes every piece with both
# ends, so a graph on the end points (split where another piece ends on one)
# gives the route between any two pins.
proc eco_wire_pieces { net } {
  set pieces {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $pieces
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set last {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != {} && $point != $last } {
        lappend pieces [concat $last $point]
      }
      set last $point
    }
  }
  return $pieces
}

proc eco_wire_length { pieces } {
  set total 0
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    incr total [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $total
}

proc eco_pin_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc eco_wire_graph { pieces } {
  set nodes [dict create]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    dict set nodes "$x1 $y1" 1
    dict set nodes "$x2 $y2" 1
  }
  set adjacent [dict create]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    set on {}
    dict for {node -} $nodes {
      lassign $node x y
      if { ($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
           || ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)) } {
        lappend on [list [expr { abs($x - $x1) + abs($y - $y1) }] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for { set i 1 } { $i < [llength $on] } { incr i } {
      lassign [lindex $on [expr { $i - 1 }]] d0 a
      lassign [lindex $on $i] d1 b
      if { $d1 > $d0 } {
        dict lappend adjacent $a [list $b [expr { $d1 - $d0 }]]
        dict lappend adjacent $b [list $a [expr { $d1 - $d0 }]]
      }
    }
  }
  return [list $nodes $adjacent]
}

proc eco_nearest_node { nodes x y } {
  set best ""
  set best_d 0
  foreach node $nodes {
    lassign $node nx ny
    set d [expr { abs($nx - $x) + abs($ny - $y) }]
    if { $best == "" || $d < $best_d } {
      set best $node
      set best_d $d
    }
  }
  return $best
}

# Shortest routes from the driver's node over the wire (Dijkstra)
proc eco_routes { adjacent source } {
  set dist [dict create $source 0]
  set prev [dict create]
  set done [dict create]
  set open [list $source]
  while { [llength $open] } {
    set best ""
    foreach node $open {
      if { $best == "" || [dict get $dist $node] < [dict get $dist $best] } {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if { ![dict exists $adjacent $best] } {
      continue
    }
    foreach edge [dict get $adjacent $best] {
      lassign $edge next length
      if { [dict exists $done $next] } {
        continue
      }
      set d [expr { [dict get $dist $best] + $length }]
      if { ![dict exists $dist $next] || $d < [dict get $dist $next] } {
        dict set dist $next $d
        dict set prev $next $best
        if { [lsearch -exact $open $next] < 0 } {
          lappend open $next
        }
      }
    }
  }
  return [list $dist $prev]
}

# Rows, for the repeaters' places: none stands in a channel or over a
# partition. The band's rows end 12.7 um below the partitions and the north
# strip's start 10 um above them, where the router runs these nets, so a
# point within 20 um of a row counts, and detailed placement moves the
# repeater onto the row.
set rows {}
set reach [expr { 20 * $dbu }]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [expr { [$box yMin] - $reach }] [$box xMax] [expr { [$box yMax] + $reach }]]
}
proc eco_on_row { rows x y } {
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
      return 1
    }
  }
  return 0
}

proc eco_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Repeaters along a net's own route
proc eco_route_repeaters { block net rows span_dbu cell } {
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver == "" || [llength $loads] == 0 || [llength [$net getBTerms]] } {
    puts "eco_electrical: [$net getName] has no single driver inside, left alone"
    return 0
  }
  set pieces [eco_wire_pieces $net]
  set pin_span [eco_pin_span $net]
  lassign [eco_wire_graph $pieces] nodes adjacent
  # The wire's largest connected part, by nodes; pin stubs that join only
  # through a pin's own shape stay outside it.
  set part {}
  set seen [dict create]
  dict for {node -} $nodes {
    if { [dict exists $seen $node] } {
      continue
    }
    lassign [eco_routes $adjacent $node] reach -
    foreach other [dict keys $reach] {
      dict set seen $other 1
    }
    if { [dict size $reach] > [llength $part] } {
      set part [dict keys $reach]
    }
  }
  lassign [$driver getAvgXY] - x y
  set source [eco_nearest_node $part $x $y]
  lassign [eco_routes $adjacent $source] dist prev
  # Each load's node, its distance along the wire, and the nodes on its way
  set far ""
  set far_d -1
  set load_nodes [dict create]
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set node [eco_nearest_node $part $x $y]
    dict set load_nodes $load $node
    if { [dict get $dist $node] > $far_d } {
      set far $node
      set far_d [dict get $dist $node]
    }
  }
  # The way to the farthest load, from the driver
  set way [list $far]
  while { [lindex $way 0] != $source } {
    set way [linsert $way 0 [dict get $prev [lindex $way 0]]]
  }
  # Walk it in steps of 10 um; a repeater goes on the last point on a row
  # before the span is used up, or on the first point on a row after a
  # stretch with none.
  set step [expr { 10 * $dbu }]
  set repeaters {}
  set last_s 0
  set candidate {}
  set walked 0
  for { set i 1 } { $i < [llength $way] } { incr i } {
    lassign [lindex $way [expr { $i - 1 }]] ax ay
    set b [lindex $way $i]
    lassign $b bx by
    set length [expr { abs($bx - $ax) + abs($by - $ay) }]
    for { set offset $step } { $offset < $length + $step } { incr offset $step } {
      set o [expr { min($offset, $length) }]
      set px [expr { $ax + ($bx > $ax ? $o : ($bx < $ax ? -$o : 0)) }]
      set py [expr { $ay + ($by > $ay ? $o : ($by < $ay ? -$o : 0)) }]
      set s [expr { $walked + $o }]
      # Leave the last span's worth by the load to the load's own driver
      if { $far_d - $s < $span_dbu / 4 } {
        break
      }
      set on_row [eco_on_row $rows $px $py]
      if { $s - $last_s > $span_dbu } {
        if { $candidate != {} } {
          lappend repeaters $candidate
          set last_s [lindex $candidate 0]
          set candidate {}
        } elseif { $on_row } {
          lappend repeaters [list $s $px $py $b]
          set last_s $s
          continue
        }
      }
      if { $on_row && $s - $last_s > $span_dbu / 4 } {
        set candidate [list $s $px $py $b]
      }
    }
    incr walked $length
  }
  if { [llength $repeaters] == 0 } {
    return 0
  }
  # A load goes behind the last repeater whose piece of the way it passes.
  set owner [dict create]
  foreach load $loads {
    set node [dict get $load_nodes $load]
    set above [dict create]
    while 1 {
      dict set above $node 1
      if { $node == $source } {
        break
      }
      set node [dict get $prev $node]
    }
    set k -1
    for { set r 0 } { $r < [llength $repeaters] } { incr r } {
      if { [dict exists $above [lindex $repeaters $r 3]] } {
        set k $r
      }
    }
    dict lappend owner $k $load
  }
  set tag [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set next ""
  for { set r [expr { [llength $repeaters] - 1 }] } { $r >= 0 } { incr r -1 } {
    lassign [lindex $repeaters $r] s px py
    set pins {}
    if { [dict exists $owner $r] } {
      foreach load [dict get $owner $r] {
        lappend pins [get_pins [eco_pin_name $load]]
      }
    }
    if { $next != "" } {
      lappend pins [get_pins $next/A]
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set name eco_route_${tag}_$r
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    # The resizer may append a number to the name: the new repeater is
    # whatever now drives the first of those pins.
    set next ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set next [[$iterm getInst] getName]
      }
    }
    if { ![string match *eco_route_* $next] } {
      error "eco_electrical: repeater $name on [$net getName] not found"
    }
  }
  set places {}
  foreach repeater $repeaters {
    lassign $repeater s px py
    lappend places [format "%.0f um at (%.0f, %.0f)" [expr { $s / double($dbu) }] [expr { $px / double($dbu) }] [expr { $py / double($dbu) }]]
  }
  puts [format "eco_electrical: %s, %.0f um of wire for %.0f um between its pins, %.0f um to its farthest load, %d repeaters: %s" \
    [$net getName] [expr { [eco_wire_length $pieces] / double($dbu) }] [expr { $pin_span / double($dbu) }] \
    [expr { $far_d / double($dbu) }] [llength $repeaters] [join $places ", "]]
  return [llength $repeaters]
}

# Nets over their limits now, by the driver's net
proc eco_violating_nets { block } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

report_check_types -max_slew -max_capacitance -violators
set over [eco_violating_nets $block]
puts "eco_electrical: [dict size $over] nets over their slew or capacitance limit"

# Drivers near their capacitance limit
# The load that this round reads is the last round's extraction. Sign-off
# reads a later one, with this round's own new wires beside the old, the
# last hold round's cells and the last antenna step's diodes, each of which
# can add to a net's load. A driver above (100 - ECO_CAP_MARGIN) percent of
# its capacitance limit is therefore mended as one over it, by the size
# step below (not by repeaters, which are for slew along long routes); clock
# tree nets are left to the tree. The other rounds' repair_design keeps the
# same margin (-cap_margin 10). A line of the report that is not read stops
# the round.
set cap_margin [expr { [info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10 }]
proc eco_near_cap_nets { fraction } {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 100000000 -digits 4
  set text [sta::redirect_string_end]
  set nets [dict create]
  set rows 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line == "" || $line == "max capacitance" || [regexp {^-+$} $line]
         || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> name limit cap slack] } {
      error "eco_electrical: capacitance report line not read: $line"
    }
    incr rows
    if { $limit <= 0 || $cap <= $fraction * $limit } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      puts "eco_electrical: $name at $cap of $limit pF is not a cell pin, left alone"
      continue
    }
    if { [sta::is_clock $pin] } {
      puts "eco_electrical: $name at $cap of $limit pF is in a clock tree, left alone"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      puts "eco_electrical: $name at $cap of $limit pF has no net, left alone"
      continue
    }
    puts [format "eco_electrical: %s drives %.4f of %.4f pF (%.1f%%)" $name $cap $limit [expr { 100.0 * $cap / $limit }]]
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if { $rows == 0 } {
    error "eco_electrical: the capacitance report lists no pin"
  }
  puts "eco_electrical: $rows driver pins read for capacitance"
  return $nets
}
set near [eco_near_cap_nets [expr { 1.0 - $cap_margin / 100.0 }]]
set near_only [dict create]
dict for {name net} $near {
  if { ![dict exists $over $name] } {
    dict set near_only $name $net
  }
}
puts "eco_electrical: [dict size $near_only] nets within $cap_margin% of their driver's capacitance limit and over no limit"

# Long nets near their limits get repeaters along their route. A net routed
# far around its pins but under its limits is left alone: in a first trial
# of this round, every net with more than 1000 um of detour got a
# sg13g2_buf_8 every 1000 um, and u_buffer/u_writer/net12366 (4,724 um of
# wire, within its limits) then took 1.6 ns through four repeaters, so that
# sign-off read setup -0.237 ns at u_buffer/u_writer/channel_discard[15]. A
# repeater at the slow corner takes 0.3 to 0.4 ns, about what 1 mm of the
# band's wire costs behind a strong driver, so repeaters stand further
# apart (ECO_REPEATER_SPAN) and only where a load's slew exceeds
# ECO_REPEATER_SLEW or the driver is over its capacitance limit. At 2.0 ns
# (80% of the kit's 2.507 ns) a second trial left
# u_buffer/u_writer/net12382 alone at 1.98 ns; its wire stayed as it was,
# but the new pieces routed beside it took its capacitance from 0.653 to
# 0.942 pF, and sign-off read 2.804 ns at u_buffer/u_writer/place12383/A.
# The bound is therefore 1.5 ns (60%), which leaves room for that much
# coupling.
set span_dbu [expr { $span * $dbu }]
set slew_bound [expr { [info exists ::env(ECO_REPEATER_SLEW)] ? $::env(ECO_REPEATER_SLEW) : 1.5 }]
set repeated [dict create]
set added 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" || [$net isDoNotTouch] } {
    continue
  }
  set pieces [eco_wire_pieces $net]
  set length [eco_wire_length $pieces]
  if { $length <= $span_dbu } {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins -quiet [eco_pin_name $iterm]]
      if { $pin != "" } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
  }
  if { $worst <= $slew_bound && ![dict exists $over [$net getName]] } {
    continue
  }
  set first [get_pins -quiet [eco_pin_name [lindex [$net getITerms] 0]]]
  if { $first != "" && [sta::is_clock $first] } {
    continue
  }
  set n [eco_route_repeaters $block $net $rows $span_dbu $repeater_cell]
  if { $n } {
    dict set repeated [$net getName] 1
    incr added $n
  }
}
puts "eco_electrical: $added repeaters on [dict size $repeated] nets"

# Drivers still over their limits on shorter nets
set sizes {1 2 4 8 16}
set resized 0
set buffered 0
dict for {name net} [dict merge $over $near_only] {
  if { [dict exists $repeated $name] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    puts "eco_electrical: $name has no driving cell, left alone"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] } {
    puts "eco_electrical: $name driven by [$inst getName] ($master), which is dont_touch"
    continue
  }
  if { [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && [lsearch $sizes $size] >= 0 } {
    set next [lindex $sizes [expr { [lsearch $sizes $size] + 1 }]]
    if { $next != "" } {
      replace_cell [$inst getName] ${family}_$next
      puts "eco_electrical: [$inst getName] on $name, $master to ${family}_$next"
      incr resized
      continue
    }
    if { [dict exists $near_only $name] } {
      puts "eco_electrical: $name driven by [$inst getName] ($master), the largest size, near its limit and left alone"
      continue
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [eco_pin_name $iterm]]
    }
  }
  if { [llength $loads] == 0 || [[$inst getMaster] isBlock] } {
    puts "eco_electrical: $name driven by [$inst getName] ($master), not mended"
    continue
  }
  lassign [$driver getAvgXY] - x y
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_drive_$tag -net_name eco_drive_${tag}_net
  puts "eco_electrical: [$inst getName] ($master) drives $name through eco_drive_$tag"
  incr buffered
}
puts "eco_electrical: $resized drivers resized, $buffered given a buffer"

# ctl divider
# The divider's output feeds the ctl root mux, its own feedback and, through
# a hold buffer that the shift round placed 196 um away, the next flop of its
# scan chain. The functional round routed that net again at twice the
# capacitance (0.017 to 0.047 pF at slow), and the ctl sinks came 5.022 to
# 5.112 ns behind core_clk against the 5.1 ns cap (tenth pass clock report).
# Every load but the mux goes behind a buffer beside the divider. That
# shortens the functional ctl path alone, since in shift the mux takes
# scan_clk and the ctl pads keep their delay.
set ctl_mux [$block findInst u_ctl_root/u_cell]
if { $ctl_mux == "NULL" } {
  error "eco_electrical: no ctl root mux u_ctl_root/u_cell"
}
set divider_net [[$ctl_mux findITerm A0] getNet]
set divider ""
set divider_loads {}
foreach iterm [$divider_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set divider $iterm
  } elseif { [$iterm isInputSignal] && [$iterm getInst] != $ctl_mux } {
    lappend divider_loads [get_pins [eco_pin_name $iterm]]
  }
}
if { $divider == "" || ![[[$divider getInst] getMaster] isSequential] } {
  error "eco_electrical: the ctl root mux is not driven by the divider"
}
proc ctl_window { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
  }
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "eco_electrical: ctl sinks [ctl_window [all_registers -clock ctl -clock_pins]] behind core_clk at slow"
if { [llength $divider_loads] } {
  lassign [$divider getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $divider_loads \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_ctl_divider_fanout -net_name eco_ctl_divider_fanout_net
  puts "eco_electrical: [[$divider getInst] getName] drives the ctl root mux and eco_ctl_divider_fanout, which takes its [llength $divider_loads] other loads"
}

# Legalize only what changed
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
puts "eco_electrical: [llength $locked] cells held in place"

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
puts "eco_electrical: $touched nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Antennas, as in the other rounds (ECO_ANTENNA_TCL)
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
