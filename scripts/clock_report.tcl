# Insertion delay and skew of every clock through the partitions, and the port registers against their clock's mean

source [file join [file dirname [info script]] flat_load.tcl]
suppress_msg 1010

set report_file [setting CLOCK_REPORT]
set core_earliest [setting CORE_INSERTION_MIN 4.3]
set core_latest [setting CORE_INSERTION_MAX 5.1]
set core_skew_limit [setting CORE_SKEW_MAX 0.8]
set group_latest [setting GRP_INSERTION_MAX 3.0]
set group_skew_limit [setting GRP_SKEW_MAX 0.5]
set pin_timed_ports [setting PIN_TIMED_PORTS demod*]
set problems {}
if {$flat_mode ne "func"} {
    puts "ERROR: the insertion targets hold in func"
    exit 2
}

# Sinks
# Every flop, latch and SRAM clock pin is a sink. Clock gates drive a clock and the ctl divider drives the ctl root, so
# both are sources of a tree rather than sinks of one.
set sources {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
        if {![get_property $pin is_port]} { dict set sources [get_full_name [get_cells -of_objects $pin]] 1 }
    }
}

proc drives_clock {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# The arrival of a sink is the mean of its early and late arrival, so the 5% derates cancel.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set sinks {}
set skipped 0
foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[dict exists $sources $name] || [drives_clock $instance]} {
        incr skipped
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        if {[llength $clocks]} {
            lappend problems "[get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        continue
    }
    set partition [expr {[regexp {^(u_group\d+)/} $name -> group] ? $group : "top"}]
    dict lappend sinks [get_name $clocks] [list [get_full_name $pin] $partition [arrival $pin]]
}

proc statistics {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# Limits by clock
# core and ctl form one window, each grp clock its own.
set windows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        lappend problems "clock $name reaches no sink"
        continue
    }
    if {$name in {core ctl}} {
        dict lappend windows core+ctl $name
    } elseif {[string match grp* $name]} {
        dict lappend windows $name $name
    } else {
        lappend problems "clock $name has no insertion limit"
    }
}

set window_rows {}
dict for {window clocks} $windows {
    set values {}
    foreach clock $clocks { lappend values {*}[lmap sink [dict get $sinks $clock] {lindex $sink 2}] }
    lassign [statistics $values] count low mean high skew
    if {$window eq "core+ctl"} {
        set limit [format "%g to %g, skew %g" $core_earliest $core_latest $core_skew_limit]
        set ok [expr {$low >= $core_earliest && $high <= $core_latest && $skew <= $core_skew_limit}]
    } else {
        set limit [format "at most %g, skew %g" $group_latest $group_skew_limit]
        set ok [expr {$high <= $group_latest && $skew <= $group_skew_limit}]
    }
    if {!$ok} { lappend problems [format "%s: %.3f to %.3f ns, skew %.3f ns, against %s" $window $low $high $skew $limit] }
    lappend window_rows [list $window $count $low $mean $high $skew $limit [expr {$ok ? "met" : "MISS"}]]
}

# Port registers
# Registers that capture from an input port or launch to an output port, leaving out the clock, reset and test control
# pins. They must sit within 2% of the period or 300 ps of their clock's mean, whichever is wider. A register on a port
# that is timed from its clock pin (demod) is listed but not judged.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set registers {}
foreach instance [all_registers -cells] { dict set registers $instance 1 }
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || [string match *_rst_n $port_name] || $port_name in {scan_mode scan_en}} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set instance [get_cells -of_objects $pin]
        if {![dict exists $registers $instance]} continue
        set clock_pin [clock_pin $instance]
        if {$clock_pin eq ""} continue
        dict lappend port_registers $clock_pin $port_name
    }
}

set means {}
dict for {clock entries} $sinks {
    dict set means $clock [lindex [statistics [lmap sink $entries {lindex $sink 2}]] 2]
}
set register_rows {}
dict for {pin ports} $port_registers {
    set pin_name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    set offset [expr {[arrival $pin] - [dict get $means $clock]}]
    set limit [expr {max(0.02 * [get_property $clocks period], 0.3)}]
    set ports [lsort -unique $ports]
    set pin_timed [expr {[llength [lsearch -all -inline -not -glob $ports $pin_timed_ports]] == 0}]
    if {$pin_timed} {
        set result "pin"
    } elseif {abs($offset) <= $limit} {
        set result "met"
    } else {
        set result "MISS"
        lappend problems [format "port register %s is %+.3f ns from the %s mean" $pin_name $offset $clock]
    }
    set port_label [lindex $ports 0][expr {[llength $ports] > 1 ? " and [expr {[llength $ports] - 1}] more" : ""}]
    lappend register_rows [list $clock $offset $limit $result $pin_name $port_label]
}
if {![llength $register_rows]} {
    lappend problems "no port register found"
}

# Report
set report [open $report_file w]
puts $report "Clock insertion and skew of dsmac, mode $flat_mode, corner $flat_corner"
puts $report ""
puts $report "Top netlist        $top_netlist"
puts $report "Partition netlist  $group_netlist"
puts $report "Parasitics         [expr {[llength $parasitics] ? [join [lmap entry $parasitics {join $entry { }}] {, }] : {none}}]"
puts $report "Unannotated        $unannotated drivers, $partial partially ($unloaded more without loads)"
puts $report "Sinks              [tcl::mathop::+ {*}[lmap {clock entries} $sinks {llength $entries}]] flop, latch and SRAM clock pins ($skipped clock gates and dividers left out)"
puts $report "Arrival            from the clock's source port, the mean of early and late"
lappend problems {*}$parasitic_problems
puts $report ""

puts $report "Insertion by clock and partition (ns)"
puts $report [format "  %-6s %-9s %6s %8s %8s %8s %8s" clock partition sinks min mean max skew]
foreach clock [lsort [dict keys $sinks]] {
    set by_partition {}
    foreach sink [dict get $sinks $clock] { dict lappend by_partition [lindex $sink 1] [lindex $sink 2] }
    foreach partition [lsort [dict keys $by_partition]] {
        puts $report [format "  %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $partition {*}[statistics [dict get $by_partition $partition]]]
    }
    puts $report [format "  %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock all {*}[statistics [lmap sink [dict get $sinks $clock] {lindex $sink 2}]]]
}
puts $report ""

puts $report "Targets (ns)"
puts $report [format "  %-9s %6s %8s %8s %8s %8s  %-24s %s" window sinks min mean max skew limit result]
foreach row $window_rows {
    puts $report [format "  %-9s %6d %8.3f %8.3f %8.3f %8.3f  %-24s %s" {*}$row]
}
puts $report ""

puts $report "Earliest and latest sinks (ns)"
foreach clock [lsort [dict keys $sinks]] {
    set ordered [lsort -real -index 2 [dict get $sinks $clock]]
    foreach sink [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
        puts $report [format "  %-6s %8.3f  %s" $clock [lindex $sink 2] [lindex $sink 0]]
    }
}
puts $report ""

puts $report "Port registers against their clock's mean (ns)"
puts $report [format "  %-6s %8s %8s  %-6s %-60s %s" clock offset limit result register port]
foreach row [lsort -index 4 [lsort -index 0 $register_rows]] {
    puts $report [format "  %-6s %+8.3f %8.3f  %-6s %-60s %s" {*}$row]
}
puts $report ""

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts $report "Result: $result"
foreach problem $problems { puts $report "  $problem" }
close $report

foreach row $window_rows {
    puts [format "clock %-9s %8.3f to %8.3f ns, skew %.3f ns  %s" [lindex $row 0] [lindex $row 2] [lindex $row 4] [lindex $row 5] [lindex $row 7]]
}
set offsets {}
foreach row $register_rows {
    if {[lindex $row 3] ne "pin"} { lappend offsets [expr {abs([lindex $row 1])}] }
}
set worst_offset [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : ""}]
puts [format "clock port registers: %d, worst offset from the mean %s ns  %s" [llength $register_rows] [ns $worst_offset] $result]
foreach problem [lrange $problems 0 19] { puts "  $problem" }
exit [expr {$result eq "PASS" ? 0 : 1}]
