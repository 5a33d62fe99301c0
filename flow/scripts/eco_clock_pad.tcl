# Core root padding on the routed partition
# The top's trunk is matched to a partition core tree of 1.7 to 2.2 ns from
# the core_clk pin. The tree stage pads the root against placement
# estimates, which read slower than the routed tree: with sign-off's
# parasitics behind the top's trunk, the first full run measured 1.32 to
# 1.65 ns from the pin. Here the routed wires' parasitics are loaded, and
# clock buffers go between the pin and the root until the earliest core sink
# is 1.74 ns behind the pin at the slow corner.
# A sink's arrival is the mean of its early and late arrival; with the 5%
# derates on cells and nets that is the late arrival divided by 1.05. The
# tree is measured from the pin's loads, not from the port, since the
# constraints' driving cell slows with the load on the pin (0.16 ns with the
# tree's two root buffers on it, 0.03 ns with one pad), and the top's trunk
# drives the pin instead.
# A delay cell there, tried first, drove the two root buffers with a slow
# edge, so the pads are the tree's own buffer.
set pad_floor 1.74
set pad_cell sg13g2_buf_16

proc slow_arrival { pin } {
  return [expr { [get_property $pin arrival_max_rise] / 1.05 }]
}

# Flop, latch and SRAM clock pins whose only clock is core: the write side of
# a two-port SRAM is on grp and lists core too, through the test clock mux.
proc core_sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock core -clock_pins] {
    if { [get_name [get_property $pin clocks]] == "core" } {
      lappend arrivals [slow_arrival $pin]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "eco clock pad: no core sink has an arrival"
  }
  return $arrivals
}

proc pin_loads { } {
  set pins {}
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Earliest, mean and latest core sink behind the pin's loads
proc report_core_sinks { label } {
  set offset [tcl::mathfunc::min {*}[lmap pin [pin_loads] { slow_arrival $pin }]]
  set arrivals [lmap value [core_sink_arrivals] { expr { $value - $offset } }]
  set total 0.0
  foreach value $arrivals {
    set total [expr { $total + $value }]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  puts [format "eco clock pad: %s, %d core sinks from %.3f to %.3f ns behind the pin, mean %.3f ns" $label \
    [llength $arrivals] $low [tcl::mathfunc::max {*}$arrivals] [expr { $total / [llength $arrivals] }]]
  return $low
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set clock_pin [$block findBTerm core_clk]
lassign [$clock_pin getFirstPinLocation] pin_ok pin_x pin_y
set dbu [$block getDbUnitsPerMicron]
set low [report_core_sinks "before"]

# One pad at a time, each driving every load of the pin's net (the tree
# builder hangs a delay chain beside the root buffer there), until the
# earliest sink reaches the floor. Each pad must leave the pin a single load
# and move the earliest sink; eight at most.
set count 0
while { $low < $pad_floor - 0.02 } {
  if { $count == 8 } {
    error [format "eco clock pad: the earliest core sink is %.3f ns behind the pin after 8 pads" $low]
  }
  insert_buffer -buffer_cell $pad_cell -load_pins [pin_loads] \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu + 12.0 + 6.0 * $count }]] \
    -buffer_name eco_clock_pad_$count -net_name core_clk_eco_pad_$count
  incr count
  set loads [llength [[$clock_pin getNet] getITerms]]
  if { $loads != 1 } {
    error "eco clock pad: core_clk keeps $loads loads after pad $count"
  }
  set previous $low
  set low [report_core_sinks "pad $count added"]
  if { $low - $previous < 0.03 } {
    error [format "eco clock pad: pad %d moved the earliest core sink by %.3f ns" $count [expr { $low - $previous }]]
  }
}
puts "eco clock pad: $count cells at the core root"
