# Pins stay where the floorplan put them
proc pin_places { } {
  set places [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] == 0 } {
      utl::error FLW 914 "pin [$bterm getName] has no place from the floorplan"
    }
    set box [[lindex $bpins 0] getBBox]
    dict set places [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $places
}

if { ![info exists ::pins_before] } {
  set ::pins_before [pin_places]
} elseif { [pin_places] != $::pins_before } {
  utl::error FLW 915 "the pin placer moved pins that the floorplan had fixed"
}
