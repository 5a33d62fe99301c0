# Gray pointer buses and synchronizers of the flat top, functional mode

source [file join [file dirname [info script]] flat_load.tcl]
suppress_msg 1010

set report_file [setting GRAY_REPORT]
set bit_limit [setting GRAY_BIT_LIMIT 6.0]
set spread_limit [setting GRAY_SPREAD_LIMIT 1.0]
set slack_fraction [setting SYNC_SLACK_FRACTION 0.75]
set bus_count [setting GRAY_BUS_COUNT 32]
set bus_width 8
set problems {}
if {$flat_mode ne "func"} {
    puts "ERROR: the Gray buses cross only in func"
    exit 2
}

proc data_pin {instance} {
    return [get_pins -of_objects $instance -filter "lib_pin_name == D"]
}

# The worst setup path from a first stage to the data pin of a flop on its own clock, as {slack period second_stage},
# or an empty list when there is none.
proc second_stage {instance} {
    set data_pins {}
    foreach pin [get_fanout -from [get_pins -of_objects $instance -filter "direction == output"] \
                     -flat -endpoints_only -trace_arcs enabled] {
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
    if {![llength $data_pins]} { return {} }
    set found {}
    foreach path_end [find_timing_paths -from $instance -to $data_pins -path_delay max -group_path_count 20 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path_end endpoint]
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        if {$capture eq "" || [get_name $capture] ne [get_name $launch]} continue
        set slack [get_property $path_end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_property $capture period] \
                           [get_full_name [get_cells -of_objects $endpoint]]]
        }
    }
    return $found
}

# First stages
# sync_2ff and reset_sync name their first flop first_stage. The Gray buses are the sync_2ff instances of the buffer
# reader (write pointer into core) and the buffer writer (read pointer into grp), one a channel.
set gray_bits {}
set others {}
foreach instance [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $instance]]
    if {![string match *first_stage* $name]} continue
    set partition [expr {[regexp {^(u_group\d+)/} $name -> group] ? $group : "top"}]
    if {[regexp {u_buffer_(?:reader|writer)[/.]g_(write|read)_sync\[(\d+)\]\.u_(?:write|read)_sync[/.]first_stage\[(\d+)\]} \
             $name -> pointer channel bit]} {
        dict lappend gray_bits [list $partition $pointer $channel] [list $bit $instance $name]
    } else {
        lappend others [list $partition $instance $name]
    }
}

# Gray buses, bit by bit
set bit_rows {}
set bus_rows {}
foreach bus [lsort [dict keys $gray_bits]] {
    lassign $bus partition pointer channel
    set bus_name "$partition $pointer $channel"
    set bits [lsort -integer -index 0 [dict get $gray_bits $bus]]
    if {[llength $bits] != $bus_width} {
        lappend problems "$bus_name has [llength $bits] bits, not $bus_width"
    }
    set delays {}
    set clocks ""
    foreach entry $bits {
        lassign $entry bit instance name
        set path_end [find_timing_paths -to [data_pin $instance] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_end]} {
            lappend problems "$bus_name bit $bit: no path to $name"
            continue
        }
        set launch_pin [get_property $path_end startpoint]
        set launch [get_cells -of_objects $launch_pin]
        set launch_clock_pin [clock_pin $launch]
        set source_clock [get_property $path_end startpoint_clock]
        set target_clock [get_property $path_end endpoint_clock]
        if {$launch_clock_pin eq "" || $source_clock eq "" || $target_clock eq ""} {
            lappend problems "$bus_name bit $bit: [get_full_name $launch_pin] is no clocked launch flop"
            continue
        }
        set clocks "[get_name $source_clock]>[get_name $target_clock]"
        if {[get_name $source_clock] eq [get_name $target_clock]} {
            lappend problems "$bus_name bit $bit launches and captures on [get_name $source_clock]"
        }

        # Delay from the launching clock pin, both taken as the late arrival on this path's edge
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set delay [expr {$arrival - [get_property $launch_clock_pin arrival_max_rise]}]
        lappend delays $delay

        set stage [second_stage $instance]
        if {![llength $stage]} {
            lappend problems "$bus_name bit $bit: no second stage after $name"
            set slack ""
            set slack_limit ""
        } else {
            lassign $stage slack period
            set slack_limit [expr {$slack_fraction * $period}]
        }
        set bit_ok [expr {$delay <= $bit_limit && [llength $stage] && $slack >= $slack_limit}]
        if {!$bit_ok} {
            lappend problems [format "%s bit %d: %.3f ns to the first stage, first-stage slack %s ns against %s ns" \
                                  $bus_name $bit $delay [ns $slack] [ns $slack_limit]]
        }
        lappend bit_rows [list $bus_name $bit $clocks [string map {\\ {}} [get_full_name $launch]] $delay $slack $slack_limit \
                              [expr {$bit_ok ? "met" : "MISS"}]]
    }
    if {[llength $delays]} {
        set low [tcl::mathfunc::min {*}$delays]
        set high [tcl::mathfunc::max {*}$delays]
        set spread [expr {$high - $low}]
        set bus_ok [expr {$high <= $bit_limit && $spread <= $spread_limit && [llength $delays] == $bus_width}]
        if {$spread > $spread_limit} { lappend problems [format "%s spread %.3f ns" $bus_name $spread] }
        lappend bus_rows [list $bus_name $clocks [llength $delays] $low $high $spread [expr {$bus_ok ? "met" : "MISS"}]]
    }
}
if {[llength $bus_rows] < $bus_count} {
    lappend problems "[llength $bus_rows] Gray buses found, $bus_count expected"
}

# Other synchronizers
set sync_rows {}
foreach entry [lsort -index 2 $others] {
    lassign $entry partition instance name
    set stage [second_stage $instance]
    if {![llength $stage]} {
        lappend problems "no second stage after $name"
        lappend sync_rows [list $name - "" "" "MISS"]
        continue
    }
    lassign $stage slack period
    set clock [get_name [get_property [clock_pin $instance] clocks]]
    set slack_limit [expr {$slack_fraction * $period}]
    set ok [expr {$slack >= $slack_limit}]
    if {!$ok} { lappend problems [format "%s first-stage slack %.3f ns, below %.3f ns" $name $slack $slack_limit] }
    lappend sync_rows [list $name $clock $slack $slack_limit [expr {$ok ? "met" : "MISS"}]]
}
if {![llength $sync_rows]} {
    lappend problems "no synchronizer other than the Gray buses found"
}

# Report
set report [open $report_file w]
puts $report "Gray pointer buses and synchronizers of dsmac, mode $flat_mode, corner $flat_corner"
puts $report ""
puts $report "Top netlist        $top_netlist"
puts $report "Partition netlist  $group_netlist"
puts $report "Constraints        $sdc_file, and $group_sdc_file at every partition"
puts $report "Parasitics         [expr {[llength $parasitics] ? [join [lmap entry $parasitics {join $entry { }}] {, }] : {none}}]"
puts $report "Unannotated        $unannotated drivers, $partial partially ($unloaded more without loads)"
puts $report [format "Limits             %.2f ns a bit, %.2f ns spread, first-stage slack at least %.0f%% of the period" \
                  $bit_limit $spread_limit [expr {100 * $slack_fraction}]]
lappend problems {*}$parasitic_problems
puts $report ""

puts $report "Gray buses ([llength $bus_rows] found)"
puts $report [format "  %-22s %-11s %4s %8s %8s %8s  %s" bus clocks bits min max spread result]
foreach row $bus_rows {
    puts $report [format "  %-22s %-11s %4d %8.3f %8.3f %8.3f  %s" {*}$row]
}
puts $report ""

puts $report "Gray bits (ns)"
puts $report [format "  %-22s %3s %-11s %8s %8s %8s  %-6s %s" bus bit clocks delay slack limit result launch]
foreach row $bit_rows {
    lassign $row bus_name bit clocks launch delay slack slack_limit result
    puts $report [format "  %-22s %3d %-11s %8.3f %8s %8s  %-6s %s" $bus_name $bit $clocks $delay [ns $slack] [ns $slack_limit] $result $launch]
}
puts $report ""

puts $report "Other synchronizers, first-stage slack (ns)"
puts $report [format "  %-8s %8s %8s  %-6s %s" clock slack limit result first_stage]
foreach row $sync_rows {
    lassign $row name clock slack slack_limit result
    puts $report [format "  %-8s %8s %8s  %-6s %s" $clock [ns $slack] [ns $slack_limit] $result $name]
}
puts $report ""

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts $report "Result: $result"
foreach problem $problems { puts $report "  $problem" }
close $report

set worst_delay [expr {[llength $bus_rows] ? [tcl::mathfunc::max {*}[lmap row $bus_rows {lindex $row 4}]] : ""}]
set worst_spread [expr {[llength $bus_rows] ? [tcl::mathfunc::max {*}[lmap row $bus_rows {lindex $row 5}]] : ""}]
puts [format "gray %s: %d buses, worst bit %s ns, worst spread %s ns, %d other synchronizers, %d problems  %s" \
          $flat_corner [llength $bus_rows] [ns $worst_delay] [ns $worst_spread] [llength $sync_rows] [llength $problems] $result]
foreach problem [lrange $problems 0 19] { puts "  $problem" }
exit [expr {$result eq "PASS" ? 0 : 1}]
