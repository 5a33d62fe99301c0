# Worst paths of a placed level at the slow corner, one query a class
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TRIAGE_ODB)
read_sdc $::env(TRIAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SRAM and partition pins
set macro_inputs {}
set macro_outputs {}
set macro_names {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macro_names [string map {\\[ [ \\] ]} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      lappend macro_outputs $pin
    } elseif { ![regexp {CLK$} [[$iterm getMTerm] getName]] } {
      lappend macro_inputs $pin
    }
  }
}

proc paths { out class count args } {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format json {*}$args
  set report [string trim [sta::redirect_string_end]]
  puts $out [string map {"\n" " "} "$class $report"]
}

# Totals, then classes
set out [open $::env(TRIAGE_JSON) w]
sta::redirect_string_begin
report_wns -digits 3
report_tns -digits 3
set totals [sta::redirect_string_end]
puts $out [format "summary {\"wns\": %s, \"tns\": %s, \"failing\": %d}" \
  [lindex [regexp -inline {wns max (\S+)} $totals] 1] [lindex [regexp -inline {tns max (\S+)} $totals] 1] \
  [sta::endpoint_violation_count max]]

# Flops alone, since the timer counts every clocked macro as a register
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
  if { [lsearch -exact $macro_names [regsub {/[^/]+$} [get_full_name $pin] {}]] < 0 } {
    lappend flop_clocks $pin
  }
}
set flop_data {}
foreach pin [all_registers -data_pins] {
  if { [lsearch -exact $macro_names [regsub {/[^/]+$} [get_full_name $pin] {}]] < 0 } {
    lappend flop_data $pin
  }
}
paths $out register 500 -from $flop_clocks -to $flop_data
paths $out sram_read 50 -through $macro_outputs
paths $out sram_write 50 -to $macro_inputs
paths $out input 50 -from [all_inputs]
paths $out output 50 -to [all_outputs]
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if { $launch != $capture } {
      paths $out crossing 50 -from $launch -to $capture
    }
  }
}
close $out
