# Hand-off SDC of one level, mode and corner, with every sign-off call resolved to numbers of this layout

source [file join [file dirname [info script]] handoff_sdc_load.tcl]

set source_name constraints/${level}_$mode.sdc
set source_file [input_file $project_root/$source_name]
set output_file [setting HANDOFF_SDC_OUT]
set build_dir [file normalize [setting HANDOFF_SDC_BUILD_DIR]]
set commit [setting HANDOFF_SDC_COMMIT]

read_source_constraints $source_file
signoff_analysis
sta::worst_slack_cmd max

# Reference registers
# at_mean_arrival adds '-reference_pin' of the register nearest the clock's mean arrival. The timer then counts a -max
# budget from that pin's late arrival and a -min budget from its early one, for inputs and outputs alike. A plain delay
# counts from the clock's edge at its source instead, which for a generated clock (ctl) lies behind the master's tree
# up to its source pin, so the plain set adds the difference on each side.
proc clock_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set times {}
        dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            lassign $edge edge_clock edge_corner transition
            if {$edge_clock eq $clock && $transition eq "rise"} { lappend times [sta::time_sta_ui $time] }
        }
        if {![llength $times]} {
            puts "ERROR: no $side arrival of $clock at [get_full_name $pin]"
            exit 2
        }
        dict set arrivals $side [tcl::mathfunc::$side {*}$times]
    }
    return $arrivals
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock register
    if {[dict exists $references $clock]} {
        puts "ERROR: $source_name counts $clock from two registers"
        exit 2
    }
    set at_register [clock_arrivals $::clock_arrival::chosen($key) $clock]
    set origin {min 0.0 max 0.0}
    set source ""
    set clock_object [sta::find_clock $clock]
    if {[$clock_object is_generated]} {
        set sources [$clock_object sources]
        if {[llength $sources] != 1} {
            puts "ERROR: generated clock $clock has [llength $sources] source pins"
            exit 2
        }
        set origin [clock_arrivals [lindex $sources 0] $clock]
        set source [get_full_name [lindex $sources 0]]
    }
    dict set references $clock [dict create register $register source $source \
        early [dict get $at_register min] late [dict get $at_register max] \
        origin_early [dict get $origin min] origin_late [dict get $origin max] \
        added_early [expr {[dict get $at_register min] - [dict get $origin min]}] \
        added_late [expr {[dict get $at_register max] - [dict get $origin max]}] \
        mean [mean_clock_arrival $clock]]
}

# Recorder
# The source set runs again in an interpreter of its own. Object queries come back as tokens that stand for their own
# text, so patterns stay as written, and each SDC command is written out with its arguments as evaluated. A timer
# command that is not listed here is unknown there and stops the script.
namespace eval recorder {
    variable objects {}
    variable emitted {}
    variable counted {}
    variable commands {
        create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_driving_cell set_drive
        set_load set_input_transition set_timing_derate set_input_delay set_output_delay set_false_path set_max_delay
        set_min_delay set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
        set_ideal_network set_logic_zero set_logic_one set_logic_dc set_clock_gating_check set_data_check
        set_max_time_borrow set_min_pulse_width group_path set_units set_operating_conditions set_wire_load_model
    }
    variable queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
        all_registers
    }
    variable flags {-clock_fall -level_sensitive -rise -fall -max -min -add_delay -network_latency_included
        -source_latency_included}
}

# A list of plain names is written in one pair of braces, which Tcl's own quoting would give each bus bit.
proc recorder::word {argument} {
    variable objects
    if {[dict exists $objects $argument]} { return [dict get $objects $argument] }
    if {[regexp {^[-\w.*?/:]+$} $argument]} { return $argument }
    if {[string is list $argument]} {
        foreach item $argument {
            if {[dict exists $objects $item]} { error "a list of several object queries is not resolved: $argument" }
        }
        if {[llength $argument] && [llength [lsearch -all -not -regexp $argument {^[-\w.*?/:\[\]$]+$}]] == 0} {
            return "{[join $argument { }]}"
        }
    }
    return [list $argument]
}

proc recorder::line {command arguments} {
    return [join [concat [list $command] [lmap argument $arguments { word $argument }]] " "]
}

proc recorder::query {command args} {
    variable objects
    set token @object[dict size $objects]
    dict set objects $token "\[[line $command $args]\]"
    return $token
}

proc recorder::record {command args} {
    variable emitted
    if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
        lappend emitted {*}[resolve $command $args]
    } else {
        lappend emitted [line $command $args]
    }
}

# One line a side, the budget moved by the reference register's arrival on that side
proc recorder::resolve {command arguments} {
    variable flags
    global references
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-clock -reference_pin}} {
            dict set options $argument [lindex $arguments [incr index]]
        } elseif {$argument in $flags} {
            dict set options $argument 1
        } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
            error "$command option $argument is not resolved"
        } else {
            lappend positional $index
        }
    }
    if {[llength $positional] != 2 || ![dict exists $options -clock] || [dict exists $options -clock_fall]} {
        error "$command [line {} $arguments] is not resolved"
    }
    set clock [dict get $options -clock]
    if {[dict get $options -reference_pin] ne "@reference:$clock" || ![dict exists $references $clock]} {
        error "$command counts $clock from a pin that at_mean_arrival did not name"
    }
    set delay_index [lindex $positional 0]
    set delay [lindex $arguments $delay_index]
    set sides [lmap side {max min} { if {[dict exists $options -$side]} { set side } else continue }]
    if {![llength $sides]} { set sides {max min} }

    set lines {}
    foreach side $sides {
        set arrival [dict get $references $clock [expr {$side eq "max" ? "added_late" : "added_early"}]]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set words {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set argument [lindex $arguments $index]
            if {$argument eq "-reference_pin"} {
                incr index
            } elseif {$argument in {-max -min} && $index ni $positional} {
                continue
            } elseif {$index == $delay_index} {
                lappend words -$side [format %.4f $value]
            } else {
                lappend words $argument
            }
        }
        lappend lines [line $command $words]
    }
    return $lines
}

proc recorder::at_mean_arrival {clock} {
    variable counted
    global references
    dict set counted $clock 1
    if {[dict exists $references $clock]} { return [list -clock $clock -reference_pin @reference:$clock] }
    return [list -clock $clock]
}

proc recorder::mean_clock_arrival {args} {
    return [::mean_clock_arrival {*}$args]
}

proc recorder::source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} { error "source $file is not sign-off's SDC procedures" }
}

set interpreter [interp create]
foreach command $recorder::commands {
    interp alias $interpreter $command {} recorder::record $command
}
foreach command $recorder::queries {
    interp alias $interpreter $command {} recorder::query $command
}
foreach command {at_mean_arrival mean_clock_arrival source} {
    interp alias $interpreter $command {} recorder::$command
}
interp eval $interpreter [list set ::clock_tree_built 1]
foreach name {SIGNOFF_MODE SIGNOFF_CORNER} {
    interp eval $interpreter [list set ::$name [set ::$name]]
}

# Source text by commands, comments and blank lines
set stream [open $source_file]
set text [read $stream]
close $stream
set items {}
set pending ""
set line_number 0
foreach line [split [string trimright $text \n] \n] {
    incr line_number
    if {$pending ne ""} {
        append pending \n $line
    } elseif {[string trim $line] eq ""} {
        lappend items [list blank $line_number]
        continue
    } elseif {[string index [string trim $line] 0] eq "#"} {
        lappend items [list comment $line_number $line]
        continue
    } else {
        set pending $line
        set first_line $line_number
    }
    if {[info complete $pending]} {
        lappend items [list command $first_line $pending]
        set pending ""
    }
}
if {$pending ne ""} {
    puts "ERROR: $source_name ends inside a command that starts at line $first_line"
    exit 2
}

# Evaluation
# Comments go with the next commands that write something, across a blank line, and are dropped where a new comment
# comes first (a branch for the flow alone). The title comment above the first blank line gives way to the header.
set body {}
set notes {}
set title 1
set paragraph 0
set here [pwd]
cd $project_root
foreach item $items {
    lassign $item kind number content
    switch $kind {
        blank {
            set title 0
            set paragraph 1
            if {[llength $body] && [lindex $body end] ne ""} { lappend body "" }
        }
        comment {
            if {$title} continue
            if {$paragraph} { set notes {} }
            set paragraph 0
            lappend notes $content
        }
        command {
            set title 0
            set paragraph 0
            set recorder::emitted {}
            if {[catch {interp eval $interpreter $content} message]} {
                puts "ERROR: $source_name line $number: $message"
                exit 2
            }
            if {[llength $recorder::emitted]} {
                lappend body {*}$notes {*}$recorder::emitted
                set notes {}
            }
        }
    }
}
cd $here
while {[llength $body] && [lindex $body end] eq ""} { set body [lrange $body 0 end-1] }
interp delete $interpreter

# Nothing of sign-off's procedures may be left in the body.
foreach line $body {
    if {[string index [string trim $line] 0] eq "#"} continue
    if {[regexp {(^|\s)(source|proc)\s|/opt/|at_mean_arrival|mean_clock_arrival|-reference_pin|@object|@reference} $line]} {
        puts "ERROR: left unresolved: $line"
        exit 2
    }
}

# Header
proc under_build {path} {
    global build_dir
    set path [file normalize $path]
    if {[string first $build_dir/ $path] == 0} { return build/[string range $path [string length $build_dir/] end] }
    return $path
}

set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set header {}
lappend header "# $level, $mode_name, $corner corner ($cell_corner): constraints for chip integration"
lappend header "# Generated by 'make handoff' (target handoff-sdc, scripts/handoff_sdc.py and scripts/handoff_sdc.tcl)"
lappend header "# from $source_name at commit $commit."
lappend header "# Database [under_build [setting HANDOFF_SDC_DATABASE]], timed as its netlist"
lappend header "# [under_build $netlist] with the parasitics [under_build $spef]"
if {$level eq "dsmac"} {
    lappend header "# and each partition through its view [under_build [setting HANDOFF_SDC_PARTITION_VIEW]]"
}
lappend header "#"
lappend header "# Port budgets count from the clock at this layout's registers. Sign-off counts each one from the register"
lappend header "# nearest the clock's mean arrival, and the numbers below include that register's arrival: a -max budget"
lappend header "# its late arrival, a -min budget its early one, added for inputs and subtracted for outputs (ns). A"
lappend header "# generated clock's budgets count from its source pin, so its arrival there is taken off first."
lappend header "#"
lappend header [format "#   %-6s %17s %17s" "" "at the register" "at the source"]
lappend header [format "#   %-6s %8s %8s %8s %8s %8s  %s" clock early late early late mean register]
dict for {clock reference} $references {
    lappend header [format "#   %-6s %8.4f %8.4f %8.4f %8.4f %8.4f  %s" $clock \
                        [dict get $reference early] [dict get $reference late] \
                        [dict get $reference origin_early] [dict get $reference origin_late] \
                        [dict get $reference mean] [dict get $reference register]]
    if {[dict get $reference source] ne ""} {
        lappend header "#   [string repeat { } 6] source pin [dict get $reference source]"
    }
}
foreach clock [lsort [dict keys $recorder::counted]] {
    if {![dict exists $references $clock]} {
        lappend header [format "#   %-6s %8s %8s %8s %8s %8s  %s" $clock - - - - - \
                            "no register at this level, budgets count from the clock pin"]
    }
}
lappend header "#"
lappend header "# The mean is that of every standard-cell register of the clock at this corner. The set is resolved as"
lappend header "# sign-off reads it, with the clock tree built and scan_en held at 0 in the functional mode. Sign-off times it"
lappend header "# with clocks propagated, on-chip variation, and recovery, removal and clock-gating checks enabled."

file mkdir [file dirname $output_file]
set stream [open $output_file.part w]
puts $stream [join $header \n]
puts $stream ""
puts $stream [join $body \n]
close $stream
file rename -force $output_file.part $output_file

set summary [lmap {clock reference} $references {
    format "%s %.4f/%.4f from %s" $clock [dict get $reference added_early] [dict get $reference added_late] \
        [dict get $reference register]
}]
puts "handoff sdc $level $mode $corner: [llength $body] lines, [join $summary {; }]"
