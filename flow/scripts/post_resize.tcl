# Scan enable tree
# The repair stage buffers the scan enable for slew and fanout alone, mostly
# with sg13g2_buf_1 driving eight loads each, and its ten stages took about
# 10 ns. The enable is timed against the core clock while scan_en is free, so
# every buffer of its tree is raised to sg13g2_buf_8.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set nets [list [[$block findBTerm scan_en] getNet]]
set raised 0
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      if { [[$inst getMaster] getName] != "sg13g2_buf_16" } {
        $inst swapMaster $strong
        incr raised
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "scan enable: $raised buffers raised to sg13g2_buf_8"
