# Timing view of a level against the netlist and parasitics it was written from, one corner a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file readable $path]} {
        puts "ERROR: input $path is missing"
        exit 2
    }
    return $path
}

proc ns {value} {
    return [format %.3f $value]
}

set corner [setting LIB_CHECK_CORNER]
set view [input_file [setting LIB_CHECK_VIEW]]
set netlist [input_file [setting LIB_CHECK_NETLIST]]
set spef [input_file [setting LIB_CHECK_SPEF]]
set sdc [input_file [setting LIB_CHECK_SDC]]
set stdcell_dir [setting LIB_CHECK_STDCELL_DIR]
set sram_dir [setting LIB_CHECK_SRAM_DIR]
set report_file [setting LIB_CHECK_REPORT]

# Tolerances in ns
# Setup and hold come back within 0.01 ps on a good view, and 5 ps leaves room for a different build of the timer in
# the view session. A clock-to-output value is read from the view's load table by linear interpolation, as the level
# above reads it, and that alone put good views up to 9 ps off the layout (scan_out[0], whose 0.22 pF of port wiring
# lands it between two load points). 20 ps covers it and stays under half of the 50 ps hold uncertainty.
set constraint_tolerance 0.005
set output_tolerance 0.020

# View
# The Liberty is the one write_timing_model writes: pins inside bus groups, scalar constraints and one-dimensional
# load tables. Anything else on a sampled arc stops the check.
set arcs {}
set capacitance {}
set stack {}
set pin ""
set arc {}
set table ""
set line_number 0
set stream [open $view]
while {[gets $stream line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
        set cell_name $name
        lappend stack cell
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
        set pin $name
        lappend stack pin
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{$} $text]} {
        set arc [dict create pin $pin related "" type "" tables {} line $line_number]
        lappend stack timing
    } elseif {[lindex $stack end] eq "timing" && [regexp {^(\w+)\s*\(\s*(\w*)\s*\)\s*\{$} $text -> group template]} {
        set table $group
        dict set arc tables $table [dict create template $template index {} values {}]
        lappend stack table
    } elseif {[regexp {\{$} $text]} {
        lappend stack other
    } elseif {$text eq "\}"} {
        set closed [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$closed eq "timing"} {
            lappend arcs $arc
        } elseif {$closed eq "pin"} {
            set pin ""
        }
    } elseif {[lindex $stack end] eq "pin" && [regexp {^capacitance\s*:\s*([-0-9.eE+]+)\s*;$} $text -> value]} {
        dict set capacitance $pin $value
    } elseif {[lindex $stack end] eq "timing" && [regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $text -> name]} {
        dict set arc related $name
    } elseif {[lindex $stack end] eq "timing" && [regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> type]} {
        dict set arc type $type
    } elseif {[lindex $stack end] eq "table" && [regexp {^(index_1|index_2|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> key numbers]} {
        set list {}
        foreach number [split $numbers ,] {
            set number [string trim $number]
            if {![string is double -strict $number]} {
                puts "ERROR: $view line $line_number: '$number' is not a number"
                exit 2
            }
            lappend list $number
        }
        if {$key eq "index_2"} {
            dict set arc tables $table index_2 $list
        } else {
            dict set arc tables $table [expr {$key eq "index_1" ? "index" : "values"}] $list
        }
    } elseif {[lindex $stack end] eq "table"} {
        puts "ERROR: $view line $line_number not understood inside a timing table: $text"
        exit 2
    }
}
close $stream
if {[llength $stack] != 0 || ![info exists cell_name]} {
    puts "ERROR: $view ends inside a group or holds no cell"
    exit 2
}

# Sample
# Every single-bit port and the first and last bit of every bus, on each of its setup, hold and clock-to-output arcs.
set checked_types {setup_rising hold_rising rising_edge}
set timed_pins {}
foreach arc $arcs {
    if {[dict get $arc type] in $checked_types} {
        dict lappend timed_pins [dict get $arc pin] $arc
    }
}
set buses {}
set sample {}
foreach pin [dict keys $timed_pins] {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
    } else {
        lappend sample $pin
    }
}
dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend sample "$base\[[lindex $bits 0]\]" "$base\[[lindex $bits end]\]"
}
set sample [lsort -unique $sample]
if {[llength $sample] == 0} {
    puts "ERROR: $view has no setup, hold or clock-to-output arc"
    exit 2
}

# Layout
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default {
        puts "ERROR: LIB_CHECK_CORNER is slow, typ or fast, not $corner"
        exit 2
    }
}
read_liberty [input_file $stdcell_dir/sg13g2_stdcell_$cell_corner.lib]
set stream [open $netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]]
close $stream
foreach macro $macros {
    read_liberty [input_file $sram_dir/${macro}_$sram_corner.lib]
}
read_verilog $netlist
link_design $cell_name
read_sdc $sdc
read_spef $spef

# Drivers with loads must all carry parasitics, or the comparison would time part of the layout on bare pins.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
    puts "ERROR: report_parasitic_annotation gave no counts"
    exit 2
}
set bare 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[set driver [sta::find_pin $name]] ne "NULL"} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        puts "ERROR: report_parasitic_annotation names $name, which is not in the netlist"
        exit 2
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
set partial [lindex $counts 4]
if {$bare + $partial > 0} {
    puts "ERROR: $spef leaves $bare drivers with loads unannotated and $partial in part"
    exit 2
}

# Conditions of the view session (write_views.tcl), except the clocks. The view session drops the driving cells and
# sets source latency 0. write_timing_model leaves derating out, since the level above applies its own. The clocks
# run through the routed tree here whatever the SDC says, because that is what the layout does, and a view written
# on ideal clocks leaves the tree out of every arc.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_propagated_clock [all_clocks]

set clock_of_pin {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_pin [get_full_name $source] [get_name $clock]
    }
}
set pin_of_clock {}
dict for {pin clock} $clock_of_pin {
    dict set pin_of_clock $clock $pin
}

proc related_pin {clock} {
    global pin_of_clock
    if {[dict exists $pin_of_clock $clock]} {
        return [dict get $pin_of_clock $clock]
    }
    return $clock
}

# The worst setup and hold figure at each clock that captures from the port, with the port switching at time 0 of
# every clock in turn, as write_timing_model does
proc input_arcs {port} {
    set found {}
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [get_ports $port]
    }
    foreach source [all_clocks] {
        set_input_delay 0 -clock $source [get_ports $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_data_check]} continue
                    set clock_edge [$end target_clk_edge]
                    if {$clock_edge eq "NULL" || [$clock_edge transition] ne "^"} continue
                    set clock [get_name [$end target_clk]]
                    set data [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    if {$delay eq "max"} {
                        set type setup_rising
                        set value [expr {($data - $latency + $margin) * 1e9}]
                    } else {
                        set type hold_rising
                        set value [expr {($latency - $data + $margin) * 1e9}]
                    }
                    set key [list $type [related_pin $clock] $edge]
                    if {![dict exists $found $key] || $value > [dict get $found $key]} {
                        dict set found $key $value
                    }
                }
            }
        }
        unset_input_delay -clock $source [get_ports $port]
    }
    return $found
}

# The latest arrival at the port from each clock's rising edge
proc output_arcs {port} {
    set found {}
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set end [find_timing_paths -rise_from $clock -${edge}_to [get_ports $port] -path_delay max]
            if {[llength $end] == 0 || [$end is_unconstrained]} continue
            dict set found [list rising_edge [related_pin [get_name $clock]] $edge] \
                [expr {[$end data_arrival_time] * 1e9}]
        }
    }
    return $found
}

# Linear in the load, beyond the ends too, as the timer reads a one-dimensional table
proc table_value {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {[dict exists $table index_2] || [llength $index] != [llength $values] || [llength $index] < 2} {
        return ""
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Comparison
set report [open $report_file w]
puts $report "Timing view $view against the layout, corner $corner"
puts $report ""
puts $report "Netlist      $netlist"
puts $report "Parasitics   $spef"
puts $report "Constraints  $sdc, clocks propagated, no derating"
puts $report "Tolerance    [ns $constraint_tolerance] ns on setup and hold, [ns $output_tolerance] ns on clock to output"
puts $report ""
puts $report [format "%-12s %-20s %-5s %-10s %9s %9s %9s  %s" arc port edge clock view layout diff result]
set compared 0
set faults {}
set worst [dict create constraint 0.0 output 0.0]
foreach port $sample {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set layout [input_arcs $port]
    } else {
        set layout [output_arcs $port]
    }
    set claimed {}
    foreach arc [dict get $timed_pins $port] {
        set type [dict get $arc type]
        set tables [dict get $arc tables]
        if {$type eq "rising_edge"} {
            set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12 \
                + [sta::port_ext_wire_cap [get_ports $port] max] * 1e12 + [dict get $capacitance $port]}]
            set groups {rise cell_rise fall cell_fall}
        } else {
            set load 0.0
            set groups {rise rise_constraint fall fall_constraint}
        }
        foreach {edge group} $groups {
            if {![dict exists $tables $group]} continue
            set table [dict get $tables $group]
            if {[dict get $table template] eq "scalar" && [llength [dict get $table values]] == 1} {
                set value [lindex [dict get $table values] 0]
            } else {
                set value [table_value $table $load]
            }
            if {$value eq ""} {
                puts "ERROR: $view line [dict get $arc line]: the $group table of $port is not one-dimensional"
                exit 2
            }
            dict set claimed [list $type [dict get $arc related] $edge] $value
        }
    }
    foreach key [lsort -unique [concat [dict keys $claimed] [dict keys $layout]]] {
        lassign $key type related edge
        set clock [expr {[dict exists $clock_of_pin $related] ? [dict get $clock_of_pin $related] : "-"}]
        if {![dict exists $claimed $key]} {
            set row [format "%-12s %-20s %-5s %-10s %9s %9s %9s  %s" $type $port $edge $clock - \
                [ns [dict get $layout $key]] - "FAIL, no arc in the view"]
            lappend faults [string trim $row]
        } elseif {![dict exists $layout $key]} {
            set row [format "%-12s %-20s %-5s %-10s %9s %9s %9s  %s" $type $port $edge $clock \
                [ns [dict get $claimed $key]] - - "FAIL, no such path in the layout"]
            lappend faults [string trim $row]
        } else {
            set difference [expr {[dict get $claimed $key] - [dict get $layout $key]}]
            incr compared
            set kind [expr {$type eq "rising_edge" ? "output" : "constraint"}]
            if {abs($difference) > abs([dict get $worst $kind])} {
                dict set worst $kind $difference
            }
            set tolerance [expr {$kind eq "output" ? $output_tolerance : $constraint_tolerance}]
            set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
            set row [format "%-12s %-20s %-5s %-10s %9s %9s %9s  %s" $type $port $edge $clock \
                [ns [dict get $claimed $key]] [ns [dict get $layout $key]] [format %+.3f $difference] $result]
            if {$result ne "ok"} {
                lappend faults [string trim $row]
            }
        }
        puts $report $row
    }
}

# Result
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary "lib timing $corner: $compared arcs on [llength $sample] ports, worst difference\
[format %+.3f [dict get $worst constraint]] ns in setup and hold, [format %+.3f [dict get $worst output]] ns clock to\
output, [llength $faults] faults  $verdict"
puts $report ""
puts $report $summary
close $report
puts $summary
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more in $report_file"
}
exit [expr {[llength $faults] ? 1 : 0}]
