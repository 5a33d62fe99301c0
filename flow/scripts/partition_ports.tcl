# Port buffers in front of partition pins
# The demodulator and group reset ports lie on the north edge right above the
# partition pins that they feed, and their port buffers stand in the strip of
# rows between the two (top_port_buffers.tcl). Until the fifth pass the strip
# had no rows, the buffers landed in the logic band 1.3 mm further south, and
# this hook removed them, which left 180 ports without the buffer that
# sign-off wants. It now checks that each such port has its buffer, and that
# the buffer stands within 100 um of both port and partition pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 100 * $dbu }]
set buffered 0
set farthest 0
set misses {}
# Clock ports feed the partitions' clock pins straight, and a port held by
# case analysis (scan_mode) does not switch, so sign-off wants no buffer at
# either. scan_mode's slew is mended in the last ECO round.
set exempt_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  if { [sta::pin_sim_logic_value [sta::get_port_pin $port]] in { 0 1 } } {
    lappend exempt_ports [get_full_name $port]
  }
}
# Ports above the partitions are the north ones, whose buffers belong in the
# strip; the others (scan_in, core_rst_n) run across the band to their pins.
set partition_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] == "dsmac_group" } {
    set partition_top [expr { max($partition_top, [[$inst getBBox] yMax]) }]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL" || [$bterm getName] in $exempt_ports } {
    continue
  }
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set north [expr { [$port_box yMin] >= $partition_top }]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend misses "[$bterm getName] (no buffer)"
      continue
    }
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set buffer [$iterm getInst]
    foreach load [[[$buffer findITerm X] getNet] getITerms] {
      if { ![[[$load getInst] getMaster] isBlock] } {
        continue
      }
      lassign [$load getAvgXY] found pin_x pin_y
      lassign [[$buffer findITerm A] getAvgXY] - buffer_x buffer_y
      set distance [expr { max(abs([$port_box xMin] - $buffer_x) + abs([$port_box yMin] - $buffer_y),
                               abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) }]
      if { !$north } {
        incr buffered
        continue
      }
      set farthest [expr { max($farthest, $distance) }]
      if { $distance > $reach } {
        lappend misses "[$bterm getName] ([format %.0f [expr { double($distance) / $dbu }]] um)"
      }
      incr buffered
    }
  }
}
puts [format "partition ports: %d port buffers in front of partition pins, the north ones at most %.1f um from port or pin" \
  $buffered [expr { double($farthest) / $dbu }]]
if { $misses != {} } {
  error "partition ports: [llength $misses] ports without a buffer by port and pin: [lrange $misses 0 9]"
}
