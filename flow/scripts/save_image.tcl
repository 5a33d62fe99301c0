# Boxes of a placed level for its picture
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box_line { out kind box } {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    box_line $out macro [$inst getBBox]
  } elseif { [$master isCore] && ![$master isFiller] } {
    box_line $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out pin [$bpin getBBox]
  }
}
close $out
