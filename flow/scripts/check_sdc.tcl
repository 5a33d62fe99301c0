# Raw constraints against the synthesized netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]

set warnings [lsort -unique [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]]
if { [llength $warnings] } {
  utl::error FLW 913 "[llength $warnings] warnings in the constraints, each a pattern that matches nothing or a misplaced constraint"
}
puts "check: every constraint matches the netlist"
