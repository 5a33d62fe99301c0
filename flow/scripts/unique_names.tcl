# Net names apart from cell names
# The trunk names each of its nets like the cell that drives it. Yosys and
# Icarus read one name space for both, and stop on the final netlist, so every
# net that shares its name with a cell takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "unique names: $renamed nets renamed apart from their cells"
