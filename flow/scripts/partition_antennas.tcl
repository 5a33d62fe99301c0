# Antenna diodes at the partitions' edges
# The partition's abstract carries no antenna values, so the router cannot see
# the gates behind its input pins, nor the long top wires that its outputs
# drive. Each partition input gets a diode beside its pin, and each gate that
# a partition output drives gets one beside the gate. Inputs fed straight from
# a port on the north edge have a few microns of top wire and no row nearby,
# so they get none.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]

proc add_diode { block diode net x y name } {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] || [[$partition getMaster] getName] != "dsmac_group" } {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] && [llength [$net getBTerms]] == 0 } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        add_diode $block $diode $net $x $y partition_antenna_$count
        incr count
      }
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if { $sink == $iterm || ![$sink isInputSignal] || [[$gate getMaster] isBlock] } {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $block $diode $net $x $y partition_antenna_$count
        incr count
      }
    }
  }
}
global_connect
detailed_placement
puts "partition antennas: $count diodes at partition pins and the gates they drive"
