# Partition master of the final views
# The top is placed and routed on the abstract of the routed partition, whose
# pin antenna values differ from the final ones wherever the partition's ECO
# rounds changed a boundary net (a hold buffer at an input, a diode). The
# final abstract is read as a library of its own and every partition swaps to
# its master, so that the top's antenna repair and sign-off judge the final
# values. The library takes its name from the file, so the LEF is read from a
# copy named dsmac_group_final.lef. The copy is deleted once read: the GDS
# merge reads every LEF in the results folder and stops on a second
# dsmac_group macro.
read_db $::env(ECO_IN)
set old [[ord::get_db] findMaster dsmac_group]

set folder [file join [file dirname $::env(ECO_OUT)] views_lef]
file mkdir $folder
set lef [file join $folder dsmac_group_final.lef]
file copy -force $::env(ECO_GROUP_LEF) $lef
read_lef $lef
file delete -force $folder
set new [[[ord::get_db] findLib dsmac_group_final] findMaster dsmac_group]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] == $old } {
    if { ![$inst swapMaster $new] } {
      error "eco: [$inst getName] does not take the final partition master"
    }
    incr swapped
  }
}
if { $swapped != 4 } {
  error "eco: $swapped partitions swapped to the final master, 4 expected"
}
odb::dbMaster_destroy $old
puts "eco: $swapped partitions on the final abstract"
write_db $::env(ECO_OUT)
