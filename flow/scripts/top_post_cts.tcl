# Tap padding and insertion report of the top after the tree

# The procs and settings come from top_trunk.tcl in the same session.
if { [info procs slow_latency] == "" } {
  error "top_post_cts: top_trunk.tcl has not run in this session"
}
set ::trunk_insertion {4.3 5.1}
set ::trunk_skew 0.8
set ::trunk_partition_spread {1.7 2.2}

proc tap_mean { sinks } {
  return [mean_of [lmap sink $sinks { slow_latency $sink }]]
}

# Target
# A partition register sees the trunk's pin latency plus the partition's own
# tree, so the taps aim at the pins' mean plus that tree's mean.
propagated_timing
set taps $::trunk_tap_sinks
set partition_pins $::trunk_partition_pins
set trunk_mean [mean_of [lmap pin $partition_pins { slow_latency $pin }]]
set target [expr { $trunk_mean + $::trunk_partition_tree }]
puts [format "top_post_cts: %d taps, partition pins at %.3f ns, tap target %.3f ns" \
  [dict size $taps] $trunk_mean $target]

# Padding
# One cell a tap in each round, then the parasitics and timing again. Each
# pad goes right after the tap's feed buffer and drives every load there,
# because the tree builder may have cloned the tap driver onto that net.
set_dont_touch_trunk 0
set pads {}
set before {}
dict for {tap sinks} $taps {
  dict set pads $tap 0
  dict set before $tap [tap_mean $sinks]
}
for { set round 0 } { $round < 12 } { incr round } {
  set added 0
  dict for {tap sinks} $taps {
    set deficit [expr { $target - [tap_mean $sinks] }]
    foreach { cell delay } $::trunk_pad_cells {
      if { $delay <= $deficit + 0.04 } {
        set count [dict get $pads $tap]
        lassign [[$::trunk_block findInst $tap] getLocation] x y
        add_cell ${tap}_pad_$count $cell [net_loads ${tap}_feed] \
          [expr { double($x) / $::trunk_dbu - 6.0 * ($count + 1) }] [expr { double($y) / $::trunk_dbu }]
        dict incr pads $tap
        incr added
        break
      }
    }
  }
  if { $added == 0 } {
    break
  }
  propagated_timing
}
set_dont_touch_trunk 1

# Tap report
puts "top_post_cts: tap                sinks  pads  before  after (ns)"
dict for {tap sinks} $taps {
  puts [format "top_post_cts: %-18s %5d %5d  %6.3f  %6.3f" $tap [llength $sinks] [dict get $pads $tap] \
    [dict get $before $tap] [tap_mean $sinks]]
}

# Insertion by sink group
set groups {}
foreach pin $partition_pins {
  dict lappend groups $pin [slow_latency $pin]
}
dict for {tap sinks} $taps {
  foreach sink $sinks {
    if { [[[$::trunk_block findInst [cell_of $sink]] getMaster] isBlock] } {
      set group sram
    } elseif { [string match ctl* $tap] } {
      set group ctl
    } else {
      set group core
    }
    if { [string match *_gate_* $tap] } {
      append group " gated"
    }
    dict lappend groups $group [slow_latency $sink]
  }
}
puts "top_post_cts: group              sinks    min   mean    max (ns, slow corner)"
set top_latencies {}
dict for {group latencies} $groups {
  puts [format "top_post_cts: %-18s %5d  %5.3f  %5.3f  %5.3f" $group [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [mean_of $latencies] [tcl::mathfunc::max {*}$latencies]]
  if { ![string match */* $group] } {
    lappend top_latencies {*}$latencies
  }
}

# Checks
set pin_latencies [lmap pin $partition_pins { slow_latency $pin }]
lassign $::trunk_partition_spread tree_low tree_high
puts [format "top_post_cts: partition registers by their tree budget from %.3f to %.3f ns" \
  [expr { [tcl::mathfunc::min {*}$pin_latencies] + $tree_low }] [expr { [tcl::mathfunc::max {*}$pin_latencies] + $tree_high }]]
set earliest [tcl::mathfunc::min {*}$top_latencies]
set latest [tcl::mathfunc::max {*}$top_latencies]
puts [format "top_post_cts: top sinks from %.3f to %.3f ns, skew %.3f ns" $earliest $latest \
  [expr { $latest - $earliest }]]
lassign $::trunk_window window_low window_high
if { [tcl::mathfunc::min {*}$pin_latencies] < $window_low || [tcl::mathfunc::max {*}$pin_latencies] > $window_high } {
  error "top_post_cts: partition pins outside the trunk window of $window_low to $window_high ns"
}
lassign $::trunk_insertion low high
if { $earliest < $low || $latest > $high || $latest - $earliest > $::trunk_skew } {
  error "top_post_cts: top sinks outside $low to $high ns or skew over $::trunk_skew ns"
}

# Trunk, tap and pad cells were added after the grid, so their supply pins
# are tied here. global_connect leaves dont_touch cells alone, so the trunk
# is released for it.
set_dont_touch_trunk 0
global_connect
set_dont_touch_trunk 1
source $::env(FLOW_SCRIPTS)/unique_names.tcl

# Connecting the trunk's supply pins leaves the timer's parasitics stale:
# timing repair then stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
