# Core root padding on the routed partition
# The top's trunk is matched to a partition core tree of 1.7 to 2.2 ns from
# the core_clk pin. The tree stage pads the root against placement
# estimates, which read about 0.4 ns slower than the routed tree: at sign-off
# parasitics the first full run measured 1.32 to 1.65 ns from the pin. Here
# the routed wires' parasitics are loaded, so delay cells go between the pin
# and the root until the earliest core sink is in range at the slow corner.
# A sink's arrival is the mean of its early and late arrival; with the 5%
# derates on cells and nets that is the late arrival divided by 1.05. Alone,
# the partition counts the driving cell that its constraints put on the pin
# (0.16 ns at the routed base: 1.48 ns here for the 1.32 ns of flat timing),
# so a floor of 1.88 ns here gives about 1.72 ns behind the top's trunk.
set pad_floor 1.88
set pad_cells { sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_4 0.08 }

proc core_sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock core -clock_pins] {
    lappend arrivals [expr { [get_property $pin arrival_max_rise] / 1.05 }]
  }
  foreach pin [get_pins -quiet -hierarchical */CLK_*] {
    if { [lsearch [get_name [get_property $pin clocks]] core] >= 0 } {
      lappend arrivals [expr { [get_property $pin arrival_max_rise] / 1.05 }]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "eco clock pad: no core sink has an arrival"
  }
  return $arrivals
}

proc report_core_sinks { label } {
  set arrivals [core_sink_arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr { $total + $value }]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  puts [format "eco clock pad: %s, %d core sinks from %.3f to %.3f ns, mean %.3f ns" $label \
    [llength $arrivals] $low [tcl::mathfunc::max {*}$arrivals] [expr { $total / [llength $arrivals] }]]
  return $low
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign [[$block findBTerm core_clk] getFirstPinLocation] pin_ok pin_x pin_y
set dbu [$block getDbUnitsPerMicron]
set low [report_core_sinks "before"]
set inserted 0
while { $low < $pad_floor - 0.04 && $inserted < 8 } {
  set deficit [expr { $pad_floor - $low }]
  set cell sg13g2_buf_4
  foreach { candidate delay } $pad_cells {
    if { $delay <= $deficit + 0.04 } {
      set cell $candidate
      break
    }
  }
  insert_buffer -net [[[$block findBTerm core_clk] getNet] getName] -buffer_cell $cell \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu + 12.0 + 6.0 * $inserted }]] \
    -buffer_name eco_clock_pad_$inserted -net_name core_clk_eco_pad_$inserted
  incr inserted
  set low [report_core_sinks "$cell added"]
}
puts "eco clock pad: $inserted cells at the core root"
