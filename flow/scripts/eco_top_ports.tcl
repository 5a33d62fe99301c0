# Top's functional ECO round ahead of its repairs (ECO_PRE_TCL of eco.tcl)
set block [ord::get_db_block]

proc port_location { block bterm } {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) }]
  return [list $x $y]
}

proc signal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Outputs driven by logic
# The port's buffer takes the port alone and the driver keeps its other loads.
# insert_buffer -net, which eco.tcl uses, moves every load behind the new
# buffer: at the partition's scan_out[11] in the third pass that put a
# pointer bit's first stage behind a buffer at the die edge (Gray spread
# 1.995 ns against 1.0). Far loads left on the driver are
# isolate_sync_drivers' in eco.tcl.
set outputs 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [lsearch {POWER GROUND CLOCK} [$net getSigType]] >= 0 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if { $driver == "" || [$driver isBlock] || [regexp {^sg13g2_(buf|dlygate|tie)} [$driver getName]] } {
    continue
  }
  if { [llength [signal_loads $net]] == 0 } {
    continue
  }
  lassign [port_location $block $bterm] x y
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master eco_port_${name}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block eco_port_${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  incr outputs
}
puts "eco top ports: $outputs outputs split from their driver's other loads"

# ctl root padding
# The ctl tree was built against placement estimates, and on the routed wires
# all 293 ctl sinks sat 4.167 to 4.259 ns behind core_clk at slow (third pass
# clock report), under the window's 4.3 ns floor. Clock buffers go after the
# ctl clock's source until the earliest sink is 4.4 ns behind the port, which
# leaves 0.1 ns for rerouting. A sink's arrival is the mean of its early and
# late arrival, the late one divided by 1.05 under the constraints' derates.
set ctl_floor 4.4
set_propagated_clock [all_clocks]

proc ctl_earliest { } {
  set arrivals {}
  foreach pin [all_registers -clock ctl -clock_pins] {
    lappend arrivals [expr { [get_property $pin arrival_max_rise] / 1.05 }]
  }
  if { [llength $arrivals] == 0 } {
    error "eco top ports: no ctl sink has an arrival"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# A pad is made in the database, since insert_buffer refuses the root's
# loads (RSZ-3017). The trunk's root buffer is dont_touch and is released
# while its input moves.
set pad_master [[ord::get_db] findMaster sg13g2_buf_16]
set ctl_source [[$block findInst u_ctl_root/u_cell] findITerm X]

set low [ctl_earliest]
puts [format "eco top ports: earliest ctl sink %.3f ns" $low]
lassign [[$block findInst u_ctl_root/u_cell] getLocation] root_x root_y
set pads 0
while { $low < $ctl_floor } {
  if { $pads == 6 } {
    error [format "eco top ports: earliest ctl sink %.3f ns after 6 pads" $low]
  }
  set root_net [$ctl_source getNet]
  set pad [odb::dbInst_create $block $pad_master eco_ctl_pad_$pads]
  $pad setLocation [expr { $root_x + 2880 * ($pads + 1) }] $root_y
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block ctl_eco_pad_$pads]
  $pad_net setSigType [$root_net getSigType]
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] } {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $pad_net
      $load setDoNotTouch $held
    }
  }
  [$pad findITerm A] connect $root_net
  [$pad findITerm X] connect $pad_net
  incr pads
  set previous $low
  set low [ctl_earliest]
  puts [format "eco top ports: pad %d, earliest ctl sink %.3f ns" $pads $low]
  if { $low - $previous < 0.03 } {
    error [format "eco top ports: pad %d moved the earliest ctl sink by %.3f ns" $pads [expr { $low - $previous }]]
  }
}
puts "eco top ports: $pads pads after the ctl clock's source"

# Core root padding
# The trunk is padded at the tree stage against placement estimates, which
# read slower than the routed wires: on sign-off's parasitics the partitions'
# core_clk pins stood at 2.526 to 2.656 ns and the earliest core sinks inside
# u_group3 at 4.253 ns, under the window's 4.3 ns floor (fifth pass clock
# report). Here the routed wires' parasitics are loaded. The earliest core
# sink is the earliest top sink or, for a partition, the arrival at its
# core_clk pin plus the min_clock_tree_path of that pin in the partition's
# slow view, and the latest likewise with max_clock_tree_path. They sit in
# front of the mux, so the shift clock keeps its timing, and every core and
# ctl sink moves by the same amount: the port budgets count from the clock's
# mean arrival (at_mean_arrival), so no path changes.
# Sign-off reads the window about 0.1 ns later than this session (4.465 to
# 4.913 ns here, 4.563 to 5.006 ns in sign-off's clock report of release
# 1.0.1). Pads go in while the earliest sink is under CORE_PAD_FLOOR (4.27
# ns, about 4.37 ns at sign-off), and beyond that only while a pad brings the
# window's middle nearer CORE_PAD_MIDDLE (4.61 ns, 4.7 ns at sign-off, the
# middle of 4.3 to 5.1 ns). Release 1.0.1 padded up to a floor of 4.35 ns
# alone, and its second pad took the latest sink to 5.006 ns. The
# partitions' trees of release 1.1 spread 0.44 ns where the old ones spread
# 0.31, so a pad too many would pass the 5.1 ns cap.
# Arrivals are the late arrival divided by 1.05, as for ctl above. The ctl
# pads come first, because they also carry the ctl sinks in shift, where the
# ctl root takes scan_clk behind the divider: with the core pads ahead of
# them the ctl tree needed none, and in shift the ctl port registers stood
# 1.290 ns ahead of the scan clock's mean against 1.2 (sign-off, sixth pass).
set core_floor [expr { [info exists ::env(CORE_PAD_FLOOR)] ? $::env(CORE_PAD_FLOOR) : 4.27 }]
set core_middle [expr { [info exists ::env(CORE_PAD_MIDDLE)] ? $::env(CORE_PAD_MIDDLE) : 4.61 }]
# One sg13g2_buf_4 pad moved the window by 0.118 to 0.121 ns in release 1.0.1.
set core_step 0.118
set core_ceiling 5.05
set_propagated_clock [all_clocks]

proc view_clock_tree_path { pin kind } {
  set view ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [string match *dsmac_group*_slow.lib [file tail $lib]] } {
      set view $lib
    }
  }
  if { $view == "" } {
    error "eco top ports: no slow partition view among SLOW_LIB_FILES"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "eco top ports: no pin $pin in $view"
  }
  set rest [string range $text $start end]
  set next [string first "pin(\"" $rest 5]
  if { $next > 0 } {
    set rest [string range $rest 0 $next]
  }
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
  if { ![regexp $pattern $rest -> value] } {
    error "eco top ports: no $kind of $pin in $view"
  }
  return $value
}

proc core_window { tree_min tree_max } {
  set low 1e9
  set high -1e9
  # Sinks whose only clock is core: the write side of a two-port SRAM is on
  # a grp clock and lists core too, through the test clock mux. Clock gates
  # and the ctl divider start trees of their own and are no sinks, as in the
  # project's clock report. The partitions' pins are counted below.
  set sources {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
        if { ![get_property $pin is_port] } {
          lappend sources [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }
  }
  foreach pin [all_registers -clock core -clock_pins] {
    if { [get_name [get_property $pin clocks]] != "core" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [lsearch -exact $sources [get_full_name $cell]] >= 0 || [get_property $cell ref_name] == "dsmac_group" } {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    if { $gate } {
      continue
    }
    set arrival [expr { [get_property $pin arrival_max_rise] / 1.05 }]
    set low [expr { min($low, $arrival) }]
    set high [expr { max($high, $arrival) }]
  }
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] != "dsmac_group" } {
      continue
    }
    set arrival [expr { [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] / 1.05 }]
    set low [expr { min($low, $arrival + $tree_min) }]
    set high [expr { max($high, $arrival + $tree_max) }]
    incr partitions
  }
  if { $partitions == 0 || $low > 1e8 } {
    error "eco top ports: no core sink or partition pin has an arrival"
  }
  return [list $low $high]
}

set tree_min [view_clock_tree_path core_clk min_clock_tree_path]
set tree_max [view_clock_tree_path core_clk max_clock_tree_path]
lassign [core_window $tree_min $tree_max] low high
puts [format "eco top ports: core sinks %.3f to %.3f ns (partition tree %.3f to %.3f ns behind core_clk)" \
  $low $high $tree_min $tree_max]
set core_pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set core_port [$block findBTerm [get_full_name [get_property [get_clocks core] sources]]]
set core_mux [[lindex [[$core_port getNet] getITerms] 0] getInst]
if { [llength [[$core_port getNet] getITerms]] != 1 } {
  error "eco top ports: core_clk must drive the root mux alone"
}
lassign [$core_mux getLocation] mux_x mux_y
set core_pads 0
while { 1 } {
  set middle [expr { ($low + $high) / 2.0 }]
  set nearer [expr { abs($middle + $core_step - $core_middle) < abs($middle - $core_middle) }]
  if { $low >= $core_floor && !$nearer } {
    break
  }
  if { $core_pads == 4 } {
    error [format "eco top ports: earliest core sink %.3f ns after 4 pads" $low]
  }
  set port_net [$core_port getNet]
  set load [lindex [$port_net getITerms] 0]
  set pad [odb::dbInst_create $block $core_pad_master eco_core_pad_$core_pads]
  $pad setLocation [expr { $mux_x + 2880 * ($core_pads + 1) }] [expr { $mux_y + 3780 }]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block core_eco_pad_$core_pads]
  $pad_net setSigType [$port_net getSigType]
  set held [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  $load disconnect
  $load connect $pad_net
  [$load getInst] setDoNotTouch $held
  [$pad findITerm A] connect $port_net
  [$pad findITerm X] connect $pad_net
  incr core_pads
  set previous $low
  lassign [core_window $tree_min $tree_max] low high
  puts [format "eco top ports: core pad %d, core sinks %.3f to %.3f ns" $core_pads $low $high]
  if { $low - $previous < 0.03 } {
    error [format "eco top ports: core pad %d moved the earliest core sink by %.3f ns" $core_pads [expr { $low - $previous }]]
  }
  set core_step [expr { $low - $previous }]
}
if { $high > $core_ceiling } {
  error [format "eco top ports: latest core sink %.3f ns after %d pads, over %.2f ns" $high $core_pads $core_ceiling]
}
puts "eco top ports: $core_pads pads between core_clk and the root mux"
