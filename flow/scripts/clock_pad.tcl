# Core root padding
# The top's trunk is matched to a partition tree of 1.7 to 2.2 ns from the
# core_clk pin. A shorter tree gets delay cells between the pin and its root,
# one at a time, until the mean sink arrival at the slow corner is in range.
set pad_low 1.80
set pad_target 1.95

proc core_sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock core -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -quiet -hierarchical */CLK_*] {
    if { [lsearch [get_property $pin clocks] core] >= 0 } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean_of { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [expr { $total / [llength $values] }]
}

set block [ord::get_db_block]
set clock_pin [$block findBTerm core_clk]
lassign [$clock_pin getFirstPinLocation] pin_ok pin_x pin_y
set dbu [$block getDbUnitsPerMicron]
set arrivals [core_sink_arrivals]
set mean [mean_of $arrivals]
puts [format "clock pad: %d core sinks, mean %.3f ns, from %.3f to %.3f ns" \
  [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

set inserted 0
while { $mean < $pad_low && $inserted < 16 } {
  set cell [expr { $pad_target - $mean > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4" }]
  set root_net [get_nets -of_objects [get_ports core_clk]]
  insert_buffer -net $root_net -buffer_cell $cell \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu + 10.0 + 6.0 * $inserted }]] \
    -buffer_name clock_pad_core_$inserted -net_name core_clk_pad_$inserted
  incr inserted
  estimate_parasitics -placement
  set arrivals [core_sink_arrivals]
  set mean [mean_of $arrivals]
  puts [format "clock pad: %s added, mean %.3f ns" $cell $mean]
}
puts [format "clock pad: %d cells at the core root, core sinks from %.3f to %.3f ns, mean %.3f ns" $inserted \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
