# Clock trees of one level at one corner, from a database after the tree stage
# Prints, per clock: sinks, insertion (mean of early and late arrival at each sink), skew, worst clock-pin slew,
# and the tree's cells by kind, size and level; at typical also the power of each class of cell on the clock
# network, and at every corner the worst setup and hold slack. One corner is loaded in each session, so that
# arrivals and power come from that corner alone.
#
# Environment: TREE_ODB, TREE_CORNER (slow, typ or fast), TREE_SDC (one or more files), TREE_LIBS (extra Liberty
# files of the corner: SRAMs, partition views), TREE_ACTIVITY (optional: a sign-off activity file for data pins),
# TREE_OUT (the report), TREE_SPEF (optional: parasitics of a routed database, in place of the placement estimate).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "ERROR: $name is not set"
    exit 2
}

set odb_file [setting TREE_ODB]
set corner [setting TREE_CORNER]
set sdc_files [setting TREE_SDC]
set extra_libs [setting TREE_LIBS none]
set activity_file [setting TREE_ACTIVITY none]
set out_file [setting TREE_OUT]
set spef_file [setting TREE_SPEF none]

set corner_libs {slow sg13g2_stdcell_slow_1p08V_125C.lib typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib}
if {![dict exists $corner_libs $corner]} {
    puts "ERROR: unknown corner $corner"
    exit 2
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach file [concat $odb_file $sdc_files] {
    if {![file exists $file]} {
        puts "ERROR: $file is missing"
        exit 2
    }
}
suppress_message STA 1212
read_liberty $platform/lib/[dict get $corner_libs $corner]
if {$extra_libs ne "none"} {
    foreach lib $extra_libs {
        if {![file exists $lib]} {
            puts "ERROR: $lib is missing"
            exit 2
        }
        read_liberty $lib
    }
}
read_db $odb_file
source $platform/setRC.tcl
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
if {$spef_file eq "none"} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

set annotated 0
if {$activity_file ne "none"} {
    namespace eval ::so {}
    source $activity_file
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_input_port_activity $port {*}$::so::activity($name)
        }
    }
}

set out [open $out_file w]
puts $out "tree_report corner $corner odb $odb_file annotated_pins $annotated"

# Clock network cells: every cell with an output that carries a clock
proc clock_outputs {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} { lappend pins $pin }
    }
    return $pins
}

set block [ord::get_db_block]
set network {}
foreach inst [get_cells -hierarchical *] {
    if {[llength [clock_outputs $inst]]} { dict set network [get_full_name $inst] 1 }
}

proc kind_of {name master} {
    if {[regexp {(^|/)(delaybuf_\d+_\w+|clock_pad_core_\d+|\w*_pad_\d+)$} $name]} { return pad }
    if {[string match *lgcp* $master]} { return gate }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { return buffer }
    if {[string match sg13g2_dlygate* $master]} { return pad }
    return other
}

# Level: the number of clock network cells between a cell and the clock's port
array set level {}
proc level_of {inst_name} {
    global level network
    if {[info exists level($inst_name)]} { return $level($inst_name) }
    set level($inst_name) 0
    set inst [get_cells $inst_name]
    set best 0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set dname [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $network $dname]} {
                set best [expr {max($best, [level_of $dname] + 1)}]
            }
        }
    }
    set level($inst_name) $best
    return $best
}

# Sinks: register clock pins, not of cells that drive a clock themselves
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set sinks {}
set worst_slew {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[dict exists $network [get_full_name $inst]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name $clocks]
    dict lappend sinks $clock [arrival $pin]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
        dict set worst_slew $clock [list $slew [get_full_name $pin]]
    }
}

foreach clock [dict keys $sinks] {
    set values [dict get $sinks $clock]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [dict get $worst_slew $clock] slew slew_pin
    puts $out [format "clock %s sinks %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f skew %.3f slew_ps %.1f at %s" \
        $clock [llength $values] $low $mean $high [expr {$high - $low}] [expr {$slew * 1000.0}] $slew_pin]
}

# Cells of the network by clock, kind, size and level, and their power at typical
set counts {}
set power {}
set by_cell {}
foreach name [dict keys $network] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set kind [kind_of $name $master]
    set clocks {}
    foreach pin [clock_outputs $inst] {
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    }
    set clock [join [lsort -unique $clocks] +]
    dict incr counts "$clock $kind $master L[level_of $name]"
    if {$corner eq "typ"} {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        dict set by_cell "$kind $master" [expr {([dict exists $by_cell "$kind $master"] ? [dict get $by_cell "$kind $master"] : 0.0) + $total}]
        foreach {field value} [list internal $internal switching $switching total $total] {
            dict set power "$clock $kind $field" [expr {[expr {[dict exists $power "$clock $kind $field"] ? [dict get $power "$clock $kind $field"] : 0.0}] + $value}]
        }
    }
}
foreach key [lsort [dict keys $counts]] {
    puts $out "cells $key [dict get $counts $key]"
}
if {$corner eq "typ"} {
    foreach key [lsort [dict keys $power]] {
        puts $out [format "power %s %.4f mW" $key [expr {[dict get $power $key] * 1000.0}]]
    }
    foreach key [lsort [dict keys $by_cell]] {
        puts $out [format "cell_power %s %.4f mW" $key [expr {[dict get $by_cell $key] * 1000.0}]]
    }
    # Registers (sinks' own power) and the level's total
    set registers 0.0
    foreach inst [all_registers -cells] {
        if {[dict exists $network [get_full_name $inst]]} continue
        set registers [expr {$registers + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    puts $out [format "power registers %.4f mW" [expr {$registers * 1000.0}]]
    set total 0.0
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
    puts $out [format "power level_total %.4f mW" [expr {$total * 1000.0}]]
}

# Slack after the tree
puts $out [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $out [format "hold_wns %.3f" [sta::worst_slack -min]]
close $out
puts "TREE REPORT WRITTEN $out_file"
