# Flat timing session: the top linked with the partition's netlist at each of its instances

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "ERROR: $name is not set"
    exit 2
}

# Nanoseconds for a table, or a dash where there is no figure
proc ns {value} {
    if {![string is double -strict $value]} { return "-" }
    return [format %.3f $value]
}

# The clock pin of a register
proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} { return $pin }
    }
    return ""
}

proc input_file {path} {
    if {![file readable $path]} {
        puts "ERROR: input $path is missing"
        exit 2
    }
    return $path
}

set flat_mode [setting FLAT_MODE func]
set flat_corner [setting FLAT_CORNER slow]
set project_root [file normalize [setting PROJECT_ROOT [pwd]]]
set corner_key [string toupper $flat_corner]
set top_netlist [input_file [setting TOP_NETLIST]]
set group_netlist [input_file [setting GROUP_NETLIST]]
if {$flat_mode ni {func shift}} {
    puts "ERROR: FLAT_MODE is func or shift, not $flat_mode"
    exit 2
}

# Liberty of the corner
# Standard cells are read from the flow's platform folder, as the flow, the partition views and sign-off read them. The
# kit's libs.ref holds a later revision of the same library whose tables differ by one to two percent.
set platform_library_dir [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set library_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref
switch $flat_corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default {
        puts "ERROR: FLAT_CORNER is slow or fast, not $flat_corner"
        exit 2
    }
}
set cell_library [input_file $platform_library_dir/sg13g2_stdcell_$cell_corner.lib]
read_liberty $cell_library

# Every SRAM that either netlist places
set macros {}
foreach netlist [list $top_netlist $group_netlist] {
    set stream [open $netlist]
    foreach macro [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]] {
        if {$macro ni $macros} { lappend macros $macro }
    }
    close $stream
}
foreach macro $macros {
    read_liberty [input_file $library_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}

# Netlists
# The partition is read first, so that the top's dsmac_group instances link to its module and time flat through it.
read_verilog $group_netlist
read_verilog $top_netlist
link_design dsmac

set partitions {}
foreach instance [get_cells -filter "ref_name == dsmac_group"] {
    lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
    puts "ERROR: no dsmac_group instance in $top_netlist"
    exit 2
}

# Parasitics
# An empty SPEF setting leaves the level without parasitics, and the session then reports and fails.
set top_spef [setting TOP_SPEF_$corner_key [setting TOP_SPEF none]]
set group_spef [setting GROUP_SPEF_$corner_key [setting GROUP_SPEF none]]
set parasitics {}
if {$top_spef ne "none"} {
    read_spef [input_file $top_spef]
    lappend parasitics [list top $top_spef]
}
if {$group_spef ne "none"} {
    foreach partition $partitions {
        read_spef -path $partition [input_file $group_spef]
        lappend parasitics [list $partition $group_spef]
    }
}

# Constraints
# Timed as sign-off times them, with scan_en held low in func. The SDC is read from the project's root because it
# sources the sign-off helper by path.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set sdc_file [input_file $project_root/constraints/dsmac_$flat_mode.sdc]

# The top's port budgets count from the register nearest its clock's mean arrival (at_mean_arrival). The top's
# sign-off picks that register among the top's own, since the partitions and SRAMs are macros there. Here the clock
# pins of every other register are held at 0 while the SDC is read, so that the budgets count from the same register.
# A constant is used because set_disable_timing on a clock pin still leaves it an arrival.
set hidden_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions || [get_property $instance ref_name] in $macros} {
        lappend hidden_clock_pins $pin
    }
}
set_case_analysis 0 $hidden_clock_pins
set here [pwd]
cd $project_root
read_sdc $sdc_file
cd $here
unset_case_analysis $hidden_clock_pins

# Partition constraints
# The top's constraints see each partition as a macro, so the partition's own exceptions are read here as well, from
# its SDC for the mode, once for every instance. The SDC runs in an interpreter of its own. Exceptions on the
# partition's cells, pins and clocks are issued at the instance, and its clocks stand for the top's clocks at the
# instance's clock pins. Its clocks, port delays, loads and derates, and every exception that names one of its ports,
# are budgets that the top's constraints replace, so they are left out. Any other command stops the session.
set group_sdc_file [input_file $project_root/constraints/dsmac_group_$flat_mode.sdc]

namespace eval partition_sdc {
    variable replaced {
        set_propagated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_input_delay
        set_output_delay set_driving_cell set_load set_input_transition set_timing_derate
    }
    variable exceptions {
        set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing
    }
    variable signoff_helper /opt/signoff/sdc.tcl
    variable partitions $::partitions
    variable clocks {}
    variable pin_clocks {}
    variable issued {}
    variable left_out {}
}

# A partition port stands as port:<instance pin>.
proc partition_sdc::get_ports {instance args} {
    set found {}
    foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
        set pins [::get_pins -quiet $instance/$pattern]
        if {![llength $pins] && "-quiet" ni $args} { error "no partition port matches $pattern" }
        foreach pin $pins { lappend found port:[get_full_name $pin] }
    }
    return $found
}

proc partition_sdc::all_inputs {instance} {
    return [lmap pin [::get_pins -of_objects $instance -filter "direction == input"] {string cat port: [get_full_name $pin]}]
}

proc partition_sdc::all_outputs {instance} {
    return [lmap pin [::get_pins -of_objects $instance -filter "direction == output"] {string cat port: [get_full_name $pin]}]
}

proc partition_sdc::create_clock {instance args} {
    variable clocks
    set name_index [lsearch -exact $args -name]
    set sources [lindex $args end]
    if {$name_index < 0 || ![llength $sources] || [llength [lsearch -all -not -glob $sources port:*]]} {
        error "create_clock [describe $args] is not a named clock on partition ports"
    }
    dict set clocks $instance [lindex $args $name_index+1] [lmap source $sources {regsub {^port:[^/]+/} $source {}}]
}

# A partition clock stands for the top's clocks at the instance's clock pins. A hierarchical pin has no clocks of its
# own, so they are taken from its loads inside the instance. The pin is looked up at every partition at once, because
# each lookup after an issued exception would propagate the clocks again.
proc partition_sdc::pin_clocks {instance port} {
    variable pin_clocks
    variable partitions
    if {![dict exists $pin_clocks $instance/$port]} {
        foreach partition $partitions {
            set found {}
            foreach load [get_fanout -from [::get_pins $partition/$port] -flat -pin_levels 1] {
                if {[string match $partition/* [get_full_name $load]] && [get_property $load direction] eq "input"} {
                    lappend found {*}[get_property $load clocks]
                }
            }
            dict set pin_clocks $partition/$port [lsort -unique $found]
        }
    }
    return [dict get $pin_clocks $instance/$port]
}

proc partition_sdc::get_clocks {instance args} {
    variable clocks
    set defined [expr {[dict exists $clocks $instance] ? [dict get $clocks $instance] : {}}]
    set found {}
    foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
        set names [lsearch -all -inline -glob [dict keys $defined] $pattern]
        if {![llength $names] && "-quiet" ni $args} { error "no partition clock matches $pattern" }
        foreach name $names {
            foreach port [dict get $defined $name] {
                lappend found {*}[pin_clocks $instance $port]
            }
        }
    }
    return [lsort -unique $found]
}

proc partition_sdc::all_clocks {instance} {
    return [get_clocks $instance *]
}

# Object queries look inside the instance only, and every pattern must match.
proc partition_sdc::query {instance command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set argument [lindex $args $index]
        if {$argument in {-of_objects -filter -hsc}} {
            lappend options $argument [lindex $args [incr index]]
        } elseif {[string match -* $argument]} {
            lappend options $argument
        } else {
            lappend patterns {*}$argument
        }
    }
    sta::set_current_instance [::get_cells $instance]
    set code [catch {
        set found {}
        if {![llength $patterns]} { set found [::$command {*}$options] }
        foreach pattern $patterns {
            set matched [::$command -quiet {*}$options $pattern]
            if {![llength $matched] && "-quiet" ni $options} { error "$command $pattern matches nothing" }
            lappend found {*}$matched
        }
    } message]
    sta::set_current_instance [sta::top_instance]
    if {$code} { error $message }
    if {![llength $found] && "-quiet" ni $options} { error "$command [describe $args] matches nothing" }
    return $found
}

proc partition_sdc::exception {instance command args} {
    variable issued
    variable left_out
    if {[llength [lsearch -all -glob [concat {*}$args] port:*]]} {
        dict lappend left_out $instance "$command [describe $args]"
        return
    }
    if {"" in $args} { error "$command [describe $args] names an empty list" }
    ::$command {*}$args
    dict lappend issued $instance "$command [describe $args]"
}

proc partition_sdc::replaced {instance command args} {
    variable left_out
    dict lappend left_out $instance $command
}

proc partition_sdc::source {instance file} {
    variable signoff_helper
    if {$file ne $signoff_helper} { error "source $file is not the sign-off helper" }
}

# Arguments for the report, with objects by name or count
proc partition_sdc::describe {arguments} {
    set words {}
    foreach argument $arguments {
        set first [lindex $argument 0]
        if {[string match port:* $first]} {
            set names [lmap port $argument {regsub {^port:[^/]+/} $port {}}]
        } elseif {[llength $argument] && [sta::is_object $first]} {
            set names [lmap object $argument {get_full_name $object}]
        } else {
            lappend words $argument
            continue
        }
        if {[llength $names] > 3} {
            lappend words "\[[llength $names] objects: [lindex $names 0] ...\]"
        } else {
            lappend words "\[[join $names { }]\]"
        }
    }
    return [join $words { }]
}

set stream [open $group_sdc_file]
set group_sdc [read $stream]
close $stream
foreach partition $partitions {
    set interpreter [interp create]
    foreach command {get_ports all_inputs all_outputs create_clock get_clocks all_clocks source} {
        interp alias $interpreter $command {} partition_sdc::$command $partition
    }
    foreach command {get_pins get_cells get_nets} {
        interp alias $interpreter $command {} partition_sdc::query $partition $command
    }
    foreach command $partition_sdc::exceptions {
        interp alias $interpreter $command {} partition_sdc::exception $partition $command
    }
    foreach command $partition_sdc::replaced {
        interp alias $interpreter $command {} partition_sdc::replaced $partition $command
    }
    interp eval $interpreter {
        set ::clock_tree_built 1
        proc at_mean_arrival {clock} { return [list -clock [get_clocks $clock]] }
    }
    if {[catch {interp eval $interpreter $group_sdc} message]} {
        puts "ERROR: $group_sdc_file at $partition: $message"
        puts [join [lrange [split $::errorInfo \n] 0 8] \n]
        exit 2
    }
    interp delete $interpreter
}
set partition_constraints {}
foreach partition $partitions {
    foreach line [expr {[dict exists $partition_sdc::issued $partition] ? [dict get $partition_sdc::issued $partition] : {}}] {
        lappend partition_constraints [list $partition $line]
    }
}
set partition_left_out [lsort -unique [concat {*}[dict values $partition_sdc::left_out]]]

# Annotation
# Every level needs its SPEF, and at most FLAT_MAX_UNANNOTATED drivers may go without parasitics. A driver with nothing
# to drive (an unused SRAM output, a dummy load of the clock tree, an unused input port) has no net to annotate and is
# left out of the count.
proc driven_loads {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[set pin [sta::find_pin $name]] ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        return -1
    }
    if {$net in {"" NULL}} { return 0 }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
    puts "ERROR: report_parasitic_annotation gave no counts:\n[string range $annotation 0 2000]"
    exit 2
}
# Without a SPEF for each level every listed driver counts, since sorting out a level's worth of names takes minutes.
if {$top_spef eq "none" || $group_spef eq "none"} {
    set unannotated [lindex $counts 1]
    set listed {}
} else {
    set unannotated 0
    set listed [split $annotation \n]
}
set unloaded 0
set section ""
foreach line $listed {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    set loads [driven_loads $name]
    if {$loads < 0} {
        puts "ERROR: report_parasitic_annotation names $name, which is not in the design"
        exit 2
    }
    if {$loads == 0} { incr unloaded } else { incr unannotated }
}
set partial [lindex $counts 4]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 0]
set parasitic_problems {}
if {$top_spef eq "none"} { lappend parasitic_problems "no SPEF read for the top" }
if {$group_spef eq "none"} { lappend parasitic_problems "no SPEF read for the partitions" }
if {$unannotated + $partial > $max_unannotated} {
    lappend parasitic_problems "$unannotated unannotated and $partial partially annotated drivers (at most $max_unannotated)"
}
