# Core trunk, ctl tree and taps of the top, placed before the tree builder runs

# Settings
# ORFS sources this file inside a proc, so everything that the procs below
# or top_post_cts.tcl need is global.
set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_cell sg13g2_buf_16
set ::trunk_repeater sg13g2_inv_8
set ::trunk_spacing 300.0
set ::trunk_corner slow
set ::trunk_window {2.6 2.9}
set ::trunk_partition_master dsmac_group
set ::trunk_partition_tree 1.95
set ::trunk_pad_cells {
  sg13g2_dlygate4sd3_1 0.66
  sg13g2_dlygate4sd2_1 0.38
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_2 0.11
}

# Netlist helpers
# Names here are odb names, which the timer accepts as they are. The timer's
# own names drop the escapes in front of brackets, so they never go to odb.
proc cell_of { pin } {
  return [string range $pin 0 [expr { [string last / $pin] - 1 }]]
}

proc ref_of { pin } {
  return [[[$::trunk_block findInst [cell_of $pin]] getMaster] getName]
}

proc iterm_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [[$::trunk_block findNet $net] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [iterm_name $iterm]
    }
  }
  return $loads
}

proc output_net { cell } {
  foreach iterm [[$::trunk_block findInst $cell] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc pin_location { pin } {
  set box [[$::trunk_block findITerm $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu }]]
}

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Cell in front of load pins, named like its output net. The cell is
# centred on the point and left for the legalizer to snap.
proc add_cell { name cell loads x y } {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::trunk_block $master $name]
  set net [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  set source ""
  foreach load $loads {
    set iterm [$::trunk_block findITerm $load]
    if { $source != "" && [$iterm getNet] != $source } {
      error "top_trunk: loads of $name sit on different nets"
    }
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set input $iterm
    } else {
      $iterm connect $net
    }
  }
  $input connect $source
  set left [expr { round(($x - [$master getWidth] / 2.0 / $::trunk_dbu) / 0.48) * 0.48 }]
  set bottom [expr { $y - [$master getHeight] / 2.0 / $::trunk_dbu }]
  $inst setLocation [expr { round($left * $::trunk_dbu) }] [expr { round($bottom * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
  return [iterm_name $input]
}

# Inverter pairs on an L-shaped route, the horizontal leg first unless
# asked. An inverter repeater takes about half the delay of a buffer, which
# is what keeps the trunk inside its window.
proc add_repeaters { name load from to { vertical_first 0 } } {
  return [add_repeater_run $name [list $load] $from $to $vertical_first]
}

# The same run with several loads at its far end
proc add_repeater_run { name loads from to { vertical_first 0 } } {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr { $x1 - $x0 }]
  set dy [expr { $y1 - $y0 }]
  set length [expr { abs($dx) + abs($dy) }]
  set count [expr { max(0, int(ceil($length / $::trunk_spacing - 1e-6)) - 1) }]
  incr count [expr { $count % 2 }]
  for { set k $count } { $k > 0 } { incr k -1 } {
    set along [expr { $length * $k / ($count + 1) }]
    if { $vertical_first } {
      set leg [expr { min($along, abs($dy)) }]
      set x [expr { $x0 + ($dx < 0 ? -1 : 1) * ($along - $leg) }]
      set y [expr { $y0 + ($dy < 0 ? -1 : 1) * $leg }]
    } else {
      set leg [expr { min($along, abs($dx)) }]
      set x [expr { $x0 + ($dx < 0 ? -1 : 1) * $leg }]
      set y [expr { $y0 + ($dy < 0 ? -1 : 1) * ($along - $leg) }]
    }
    set load [add_cell ${name}_rep_$k $::trunk_repeater $loads $x $y]
    set loads [list $load]
  }
  return [list [lindex $loads 0] $length $count]
}

# Cells and wire length from the root mux to a pin
proc trunk_path { pin root } {
  set cells 0
  set length 0.0
  set iterm [$::trunk_block findITerm $pin]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    lassign [pin_location [iterm_name $driver]] x0 y0
    lassign [pin_location [iterm_name $iterm]] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
    if { [[$driver getInst] getName] == $root } {
      return [list $cells $length]
    }
    incr cells
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        break
      }
    }
  }
}

# Trunk, ctl and pad cells and their nets. Tap drivers, feed buffers and tap
# nets are left out, because the tree builder works on them.
proc trunk_objects { kind } {
  return [lmap object [$::trunk_block $kind] {
    if { ![regexp {^(trunk_|scan_line_|ctl_root|ctl_hub|.*_tap_[0-9]+_(rep|pad)_[0-9]+$)} [$object getName]] } {
      continue
    }
    set object
  }]
}

proc set_dont_touch_trunk { value } {
  foreach object [concat [trunk_objects getInsts] [trunk_objects getNets]] {
    $object setDoNotTouch $value
  }
}

# Latency midway between early and late at the slow corner, in ns, which
# is the figure that the insertion budget is written for
proc slow_latency { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [$path tag]
      if { [lindex $tag 1] == $::trunk_corner && [string match "*(clock prop)*" $tag] } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { $times == {} } {
    error "top_trunk: no propagated clock arrival at $pin"
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9 }]
}

proc propagated_timing { } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
}

# Roots
set core_port [$::trunk_block findBTerm [get_full_name [get_property [get_clocks core] sources]]]
set core_loads [lmap iterm [[$core_port getNet] getITerms] { iterm_name $iterm }]
if { [llength $core_loads] != 1 } {
  error "top_trunk: core_clk must drive exactly the root mux"
}
set core_mux [cell_of [lindex $core_loads 0]]
set core_root [output_net $core_mux]
set ctl_source [sta::sta_to_db_pin [get_property [get_clocks ctl] sources]]
set ctl_mux [[$ctl_source getInst] getName]
set ctl_root [[$ctl_source getNet] getName]
set divider ""
foreach iterm [[$ctl_source getInst] getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getFirstOutput] == "NULL" } {
    continue
  }
  set register [[[$iterm getNet] getFirstOutput] getInst]
  if { [lsearch -exact [lmap pin [$register getITerms] { $pin getNet }] [$::trunk_block findNet $core_root]] >= 0 } {
    set divider [$register getName]
  }
}
if { $divider == "" } {
  error "top_trunk: no register on $core_root in front of $ctl_mux"
}
puts "top_trunk: core root $core_mux on $core_root, ctl root $ctl_mux behind $divider"

# Root at the pin
# The placer pulls the root mux toward its thousands of sinks, so it goes
# back beside core_clk.
lassign [$core_port getFirstPinLocation] - pin_x pin_y
set root_x [expr { double($pin_x) / $::trunk_dbu + 10.0 }]
set root_y [expr { double($pin_y) / $::trunk_dbu }]
set inst [$::trunk_block findInst $core_mux]
$inst setLocation [expr { round($root_x * $::trunk_dbu) }] [expr { round($root_y * $::trunk_dbu) }]
$inst setPlacementStatus PLACED

# Sinks
# SRAMs and clock gates get taps of their own, because the tree builder
# leaves fewer levels in front of them than in front of registers.
set partition_pins {}
set sinks {}
foreach domain { core ctl } root [list $core_root $ctl_root] {
  foreach pin [net_loads $root] {
    set master [[ord::get_db] findMaster [ref_of $pin]]
    if { [$master getName] == $::trunk_partition_master } {
      lappend partition_pins $pin
    } elseif { [cell_of $pin] == $divider } {
      continue
    } elseif { [$master getName] == $::env(CLOCK_GATE_CELL) } {
      dict lappend sinks ${domain}_gate $pin
    } elseif { [$master isBlock] } {
      dict lappend sinks ${domain}_sram $pin
    } else {
      dict lappend sinks $domain $pin
    }
  }
}
set partition_count [llength $partition_pins]
if { $partition_count < 2 || ($partition_count & ($partition_count - 1)) != 0 } {
  error "top_trunk: $partition_count partition pins on the core root, an H-tree needs a power of two"
}

# Taps
# Two columns a partition, each tap at the centre of its own sinks. A feed
# buffer in front of every tap driver keeps the net between them private to
# the tap, so that it can be padded after the tree whatever the tree builder
# hangs on it.
set die_width [expr { double([[$::trunk_block getDieArea] xMax]) / $::trunk_dbu }]
set columns [expr { 2 * $partition_count }]
set tap_sinks {}
dict for {kind pins} $sinks {
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set column [expr { min($columns - 1, int($x * $columns / $die_width)) }]
    dict lappend tap_sinks ${kind}_tap_$column [list $pin $x $y]
  }
}
set taps {}
foreach tap [lsort -dictionary [dict keys $tap_sinks]] {
  set members [dict get $tap_sinks $tap]
  set x [mean_of [lmap sink $members { lindex $sink 1 }]]
  set y [mean_of [lmap sink $members { lindex $sink 2 }]]
  add_cell $tap sg13g2_buf_8 [lmap sink $members { lindex $sink 0 }] $x $y
  add_cell ${tap}_feed sg13g2_buf_8 [list $tap/A] [expr { $x - 6.0 }] $y
  dict set taps $tap [list $x $y [llength $members]]
}

# Registers and SRAMs of each tap through its clock gates, kept for the
# padding after the tree, and the gated nets that need a tree
set ::trunk_tap_sinks {}
set gated_nets {}
dict for {tap members} $tap_sinks {
  set pins [lmap sink $members { lindex $sink 0 }]
  set found {}
  while { $pins != {} } {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    if { [ref_of $pin] == $::env(CLOCK_GATE_CELL) } {
      set gated [output_net [cell_of $pin]]
      lappend gated_nets $gated
      lappend pins {*}[net_loads $gated]
    } else {
      lappend found $pin
    }
  }
  dict set ::trunk_tap_sinks $tap $found
}

# Trunk leaves
# Each leaf drives its partition's pin driver and one local buffer for the
# taps of the two columns nearest to it, so every leaf net carries the same
# load whatever hangs on its taps.
set partition_floor 1e9
foreach pin $partition_pins {
  set box [[$::trunk_block findInst [cell_of $pin]] getBBox]
  set partition_floor [expr { min($partition_floor, double([$box yMin]) / $::trunk_dbu) }]
}
set trunk_y [expr { $partition_floor - 40.0 }]
set partition_pins [lsort -real -index 1 [lmap pin $partition_pins { list $pin [lindex [pin_location $pin] 0] }]]
set partition_pins [lmap entry $partition_pins { lindex $entry 0 }]

set leaf_taps {}
dict for {tap place} $taps {
  if { ![string match core* $tap] } {
    continue
  }
  set gaps [lmap pin $partition_pins { expr { abs([lindex [pin_location $pin] 0] - [lindex $place 0]) } }]
  dict lappend leaf_taps [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] $tap
}

set nodes {}
foreach pin $partition_pins index [lsearch -all $partition_pins *] {
  if { ![dict exists $leaf_taps $index] } {
    error "top_trunk: no top sinks under [cell_of $pin]"
  }
  set pin_x [lindex [pin_location $pin] 0]
  set local_x [expr { $pin_x + 6.0 }]
  set pin_load [add_cell trunk_pin_$index $::trunk_cell [list $pin] $pin_x [expr { $partition_floor - 15.0 }]]
  set local_load [add_cell trunk_local_$index $::trunk_cell \
    [lmap tap [dict get $leaf_taps $index] { string cat $tap _feed/A }] $local_x $trunk_y]
  set leaf_load [add_cell trunk_leaf_$index $::trunk_cell [list $pin_load $local_load] $pin_x $trunk_y]
  lappend nodes [list $leaf_load $pin_x $trunk_y]
  foreach tap [dict get $leaf_taps $index] {
    add_repeaters $tap ${tap}_feed/A [list $local_x $trunk_y] [lrange [dict get $taps $tap] 0 1]
  }
}

# H-tree
# Every branch point sits midway between its two children, so both branches
# of a level have the same length and repeater count. Each level runs 15 um
# below the one it feeds, to keep the parallel runs in rows of their own.
set level 0
set branches {}
while { [llength $nodes] > 1 } {
  incr level
  set y [expr { $trunk_y - 15.0 * $level }]
  set parents {}
  foreach { west east } $nodes {
    lassign $west west_load west_x west_y
    lassign $east east_load east_x east_y
    set x [expr { ($west_x + $east_x) / 2.0 }]
    set load [add_cell trunk_branch_${level}_[llength $parents] $::trunk_cell [list $west_load $east_load] $x $y]
    foreach { child child_x child_y } [list $west_load $west_x $west_y $east_load $east_x $east_y] {
      lassign [add_repeaters [cell_of $child] $child [list $x $y] [list $child_x $child_y]] - length count
      dict lappend branches $level [format "%.0f um, %d repeaters" $length $count]
    }
    lappend parents [list $load $x $y]
  }
  set nodes $parents
}
lassign [lindex $nodes 0] center_load center_x center_y
set root_load [add_cell trunk_root $::trunk_cell [list $center_load] $root_x [expr { $root_y + 8.0 }]]
lassign [add_repeaters trunk_root $center_load [list $root_x [expr { $root_y + 8.0 }]] \
  [list $center_x $center_y] 1] - root_length root_count
puts [format "top_trunk: root to centre %.0f um, %d repeaters" $root_length $root_count]
dict for {level lengths} $branches {
  puts "top_trunk: level $level branches [lsort -unique $lengths]"
}

# Divider on the root run
# The divider takes its clock from the root run, ahead of every branch, at
# the first upright repeater output past 1.2 ns. Clocked at the root itself
# it failed recovery from the core reset synchronizer by 0.13 ns, because
# the reset arrives after the synchronizer's own 4.7 ns of latency and about
# 3 ns of reset tree. A later point costs hold in the flow's two-corner
# session, which times the ctl source path at the slow corner also for
# fast-corner hold, so 1.2 ns is a compromise. The divider and the ctl mux
# move there with the divider's feedback cell.
set divider_clock ""
set moved [list $divider $ctl_mux]
foreach iterm [[$::trunk_block findInst $divider] getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
    continue
  }
  if { [[$iterm getNet] getName] == $core_root } {
    set divider_clock $iterm
    $iterm disconnect
    $iterm connect [$::trunk_block findNet trunk_root]
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver != "NULL" && [llength [net_loads [[$iterm getNet] getName]]] == 1 } {
    lappend moved [[$driver getInst] getName]
  }
}
propagated_timing
set divider_net trunk_root
for { set k 2 } { $k <= $root_count } { incr k 2 } {
  if { [slow_latency trunk_root_rep_$k/Y] >= 1.2 } {
    set divider_net trunk_root_rep_$k
    break
  }
}
$divider_clock disconnect
$divider_clock connect [$::trunk_block findNet $divider_net]
lassign [[$::trunk_block findInst $divider_net] getLocation] divider_x divider_y
set offset 0.0
foreach name $moved {
  set inst [$::trunk_block findInst $name]
  $inst setLocation [expr { $divider_x + round($offset * $::trunk_dbu) }] [expr { $divider_y - round(8.0 * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
  set offset [expr { $offset + 8.0 }]
}
puts "top_trunk: $divider clocked from $divider_net"

# Trunk delay
# Delay cells go in front of the root buffer, behind the divider's branch,
# until the mean pin latency is at the middle of the window.
set saved_propagated {}
foreach clock [all_clocks] {
  dict set saved_propagated [get_full_name $clock] [get_property $clock is_propagated]
}
lassign $::trunk_window window_low window_high
set target [expr { ($window_low + $window_high) / 2.0 }]
set pads 0
while { 1 } {
  propagated_timing
  set latencies [lmap pin $partition_pins { slow_latency $pin }]
  set deficit [expr { $target - [mean_of $latencies] }]
  if { $pads == 0 } {
    puts [format "top_trunk: partition pins at %.3f ns before padding" [mean_of $latencies]]
  }
  set pad ""
  foreach { cell delay } $::trunk_pad_cells {
    if { $delay <= $deficit + 0.04 } {
      set pad $cell
      break
    }
  }
  if { $pad == "" || $pads >= 12 } {
    break
  }
  set root_load [add_cell trunk_pad_$pads $pad [list $root_load] [expr { $root_x + 8.0 * ($pads + 1) }] \
    [expr { $root_y + 8.0 }]]
  incr pads
}
set ::trunk_partition_pins $partition_pins
foreach pin $partition_pins latency $latencies {
  lassign [trunk_path $pin $core_mux] cells length
  puts [format "top_trunk: %-20s %.3f ns, %d cells, %.0f um" $pin $latency $cells $length]
}
set slews [lmap inst [trunk_objects getInsts] {
  get_property [get_pins [$inst getName]/A] slew_max_rise
}]
puts [format "top_trunk: %d delay cells at the root, pins from %.3f to %.3f ns, trunk slew up to %.3f ns" $pads \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [tcl::mathfunc::max {*}$slews]]
if { [tcl::mathfunc::min {*}$latencies] < $window_low || [tcl::mathfunc::max {*}$latencies] > $window_high } {
  error "top_trunk: partition pins outside the trunk window of $window_low to $window_high ns"
}

# ctl tree
# The ctl taps hang on a hub at their weighted centre, fed from a buffer at
# the ctl mux. They are padded with the core taps once their trees exist.
set ctl_taps [lmap tap [dict keys $taps] {
  if { ![string match ctl* $tap] } {
    continue
  }
  set tap
}]
if { $ctl_taps == {} } {
  error "top_trunk: no sinks on $ctl_root"
}
lassign [[$::trunk_block findInst $ctl_mux] getLocation] ctl_x ctl_y
set ctl_start [list [expr { double($ctl_x) / $::trunk_dbu + 4.0 }] [expr { double($ctl_y) / $::trunk_dbu + 8.0 }]]
set total [tcl::mathop::+ {*}[lmap tap $ctl_taps { lindex [dict get $taps $tap] 2 }]]
set hub_x 0.0
set hub_y 0.0
foreach tap $ctl_taps {
  lassign [dict get $taps $tap] x y weight
  set hub_x [expr { $hub_x + $x * $weight / $total }]
  set hub_y [expr { $hub_y + $y * $weight / $total }]
}
set hub_load [add_cell ctl_hub $::trunk_cell [lmap tap $ctl_taps { string cat $tap _feed/A }] $hub_x $hub_y]
foreach tap $ctl_taps {
  add_repeaters $tap ${tap}_feed/A [list $hub_x $hub_y] [lrange [dict get $taps $tap] 0 1]
}
add_cell ctl_root $::trunk_cell [list $hub_load] {*}$ctl_start
add_repeaters ctl_hub $hub_load $ctl_start [list $hub_x $hub_y]

# Scan line
# In shift, each partition's grp registers take scan_clk at its scan_clk pin,
# on the partition's south edge, through the grp root mux and the grp tree:
# 2.6 ns at slow behind a sharp edge. Left to placement's repair buffers,
# scan_clk reached the pins of partitions 2 and 3 at 3.0 ns through buf_2
# cells with slow edges, their grp registers were clocked about 1.7 ns after
# the top register that the port budgets count from, and flat timing found
# demodulator inputs 0.498 ns short of hold in shift (fourth pass). A run of
# inverter pairs like the trunk's now goes from the scan_clk port under the
# partitions, a buf_16 under each pin taps it, and delay cells in front of
# the nearer taps bring every pin to the farthest one's latency.
set scan_pins {}
foreach inst [$::trunk_block getInsts] {
  if { [[$inst getMaster] getName] == $::trunk_partition_master } {
    lappend scan_pins [list [$inst getName]/scan_clk [lindex [pin_location [$inst getName]/scan_clk] 0]]
  }
}
set scan_pins [lmap entry [lsort -real -index 1 $scan_pins] { lindex $entry 0 }]
set scan_port [$::trunk_block findBTerm scan_clk]
if { $scan_port == "NULL" || [llength $scan_pins] != $partition_count } {
  error "top_trunk: no scan_clk port, or not one scan_clk pin a partition"
}
# The line starts behind the port buffer, where the root muxes hang too.
set scan_source [$scan_port getNet]
set port_loads [$scan_source getITerms]
if { [llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set scan_source [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
# Buffers between that net and the pins go, once the pins leave them.
set scan_buffers {}
foreach pin $scan_pins {
  set iterm [$::trunk_block findITerm $pin]
  set net [$iterm getNet]
  while { $net != $scan_source } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      error "top_trunk: $pin is not fed from scan_clk through buffers"
    }
    if { [lsearch -exact $scan_buffers [[$driver getInst] getName]] < 0 } {
      lappend scan_buffers [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $iterm disconnect
  $iterm connect $scan_source
}
set removed 0
set dropped 1
while { $dropped } {
  set dropped 0
  foreach name $scan_buffers {
    set inst [$::trunk_block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set dropped 1
    }
  }
}

lassign [$scan_port getFirstPinLocation] - scan_x scan_y
set scan_root_x [expr { double($scan_x) / $::trunk_dbu + 20.0 }]
set scan_root_y [expr { double($scan_y) / $::trunk_dbu }]
set scan_y_line [expr { $partition_floor - 28.0 }]
set scan_drivers {}
foreach pin $scan_pins index [lsearch -all $scan_pins *] {
  lassign [pin_location $pin] x -
  lappend scan_drivers [add_cell scan_line_pin_$index $::trunk_cell [list $pin] $x [expr { $partition_floor - 15.0 }]]
}
set loads [list [lindex $scan_drivers end]]
set scan_length 0.0
set scan_count 0
for { set index [expr { [llength $scan_pins] - 1 }] } { $index > 0 } { incr index -1 } {
  set west [lindex [pin_location [lindex $scan_pins [expr { $index - 1 }]]] 0]
  set east [lindex [pin_location [lindex $scan_pins $index]] 0]
  lassign [add_repeater_run scan_line_$index $loads [list $west $scan_y_line] [list $east $scan_y_line]] \
    head length count
  set loads [list [lindex $scan_drivers [expr { $index - 1 }]] $head]
  set scan_length [expr { $scan_length + $length }]
  incr scan_count $count
}
set first_x [lindex [pin_location [lindex $scan_pins 0]] 0]
lassign [add_repeater_run scan_line_0 $loads [list $scan_root_x [expr { $scan_root_y + 8.0 }]] \
  [list $first_x $scan_y_line] 1] head length count
set scan_length [expr { $scan_length + $length }]
incr scan_count $count
add_cell scan_line_root $::trunk_cell [list $head] $scan_root_x [expr { $scan_root_y + 8.0 }]
puts [format "top_trunk: scan line of %.0f um with %d repeaters, %d placement buffers removed" \
  $scan_length $scan_count $removed]

# Scan line padding
# The functional constraints have no scan clock, so a probe clock on the
# port times the line and is deleted again before the tree builder runs.
create_clock -name scan_line_probe -period 40.0 [get_ports scan_clk]
propagated_timing
set scan_latencies [lmap pin $scan_pins { slow_latency $pin }]
puts "top_trunk: scan_clk pins before padding at [lmap value $scan_latencies { format %.3f $value }] ns"
set scan_target [tcl::mathfunc::max {*}$scan_latencies]
set scan_pads [lrepeat [llength $scan_pins] 0]
for { set round 0 } { $round < 12 } { incr round } {
  set added 0
  foreach pin $scan_pins driver $scan_drivers index [lsearch -all $scan_pins *] {
    set deficit [expr { $scan_target - [slow_latency $pin] }]
    foreach { cell delay } $::trunk_pad_cells {
      if { $delay <= $deficit + 0.04 } {
        set count [lindex $scan_pads $index]
        lassign [pin_location $driver] x y
        add_cell scan_line_pin_${index}_pad_$count $cell [list $driver] [expr { $x - 6.0 * ($count + 1) }] $y
        lset scan_pads $index [expr { $count + 1 }]
        incr added
        break
      }
    }
  }
  if { $added == 0 } {
    break
  }
  propagated_timing
}
set scan_latencies [lmap pin $scan_pins { slow_latency $pin }]
puts "top_trunk: scan_clk pins after [lmap count $scan_pads { set count }] delay cells at\
  [lmap value $scan_latencies { format %.3f $value }] ns"
delete_clock [get_clocks scan_line_probe]
sta::find_timing

# Tree builder nets
# Only the taps and the nets behind their clock gates get a tree. Without the
# list the builder would buffer the trunk again.
set clock_nets [concat [lsort -dictionary [dict keys $taps]] $gated_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
puts "top_trunk: [dict size $taps] taps and [llength $gated_nets] gated nets for the tree builder"

# Protection
# The flow's clock inverter repair would move every repeater onto its load,
# and the tree builder's net repair would buffer the trunk again.
set_dont_touch_trunk 1
puts "top_trunk: [llength [trunk_objects getInsts]] trunk and ctl cells, [dict size $taps] taps with feed and driver"
dict for {clock propagated} $saved_propagated {
  if { !$propagated } {
    unset_propagated_clock [get_clocks $clock]
  }
}
