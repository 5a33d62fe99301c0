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
