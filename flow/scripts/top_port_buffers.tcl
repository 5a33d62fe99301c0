# Port buffers of the partition pins, into the north strip
# Each demodulator and group reset port lies on the north edge right above
# the partition pin that it feeds. The flow's port buffer of such a port is
# moved under the port, into the highest row of the strip between the edge
# and the partitions, so that the port, the buffer and the partition pin
# stand within a few microns. Detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set unbuffered {}
# Only ports above the partitions: scan_in and the west ports reach their
# partition pins across the logic band, and their buffers stay where the
# placer put them.
set partition_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] == "dsmac_group" } {
    set partition_top [expr { max($partition_top, [[$inst getBBox] yMax]) }]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL"
       || [[[lindex [$bterm getBPins] 0] getBBox] yMin] < $partition_top } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  set partition_loads [lmap iterm $loads {
    if { ![[[$iterm getInst] getMaster] isBlock] } { continue }
    set iterm
  }]
  if { $partition_loads != {} } {
    lappend unbuffered [$bterm getName]
    continue
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    continue
  }
  set output [[$buffer findITerm X] getNet]
  # Only a buffer that feeds partition pins alone; core_rst_n, for one,
  # feeds the top's own reset synchronizer too and stays where it is.
  set into_partition 0
  foreach iterm [$output getITerms] {
    if { $iterm == [$buffer findITerm X] } {
      continue
    }
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set into_partition 0
      break
    }
    set into_partition 1
  }
  if { !$into_partition } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $port_x < [$row_box xMin] || $port_x > [$row_box xMax] } {
      continue
    }
    if { $best == {} || [$row_box yMin] > [[$best getBBox] yMin] } {
      set best $row
    }
  }
  if { $best == {} } {
    error "top_port_buffers: no row under port [$bterm getName]"
  }
  set site_width [[$best getSite] getWidth]
  set row_box [$best getBBox]
  set left [expr { $port_x - [[$buffer getMaster] getWidth] / 2 }]
  set left [expr { [$row_box xMin] + ($left - [$row_box xMin]) / $site_width * $site_width }]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $left [$row_box yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
# The clock ports have no port buffer; the routing stage's check
# (partition_ports.tcl) judges every port.
puts "top_port_buffers: $moved port buffers of partition pins moved under their ports,\
  [llength $unbuffered] ports still straight on partition pins: [lrange $unbuffered 0 7]"
