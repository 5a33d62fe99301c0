# Port buffers in front of partition pins
# The demodulator and grp ports lie on the north edge, right above the
# partition pins that they feed, and the partition has a buffer behind each of
# its own pins. The flow's port buffers land in the logic band 1.3 mm further
# south, and the wires back up over the partitions find no horizontal track,
# so each port within 100 um of its partition pin is joined straight to it.
set block [ord::get_db_block]
set reach [expr { 100 * [$block getDbUnitsPerMicron] }]
set removed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
    continue
  }
  set buffered_net [[$buffer findITerm X] getNet]
  set pins [$buffered_net getITerms]
  if { [llength $pins] != 2 } {
    continue
  }
  set partition_pin {}
  foreach iterm $pins {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set partition_pin $iterm
    }
  }
  if { $partition_pin == {} } {
    continue
  }
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$partition_pin getAvgXY] found pin_x pin_y
  if { !$found || abs([$port_box xMin] - $pin_x) + abs([$port_box yMin] - $pin_y) > $reach } {
    continue
  }
  $partition_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered_net
  $partition_pin connect $port_net
  incr removed
}
puts "partition ports: $removed port buffers removed in front of partition pins"
