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
set library_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref
switch $flat_corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default {
        puts "ERROR: FLAT_CORNER is slow or fast, not $flat_corner"
        exit 2
    }
}
read_liberty [input_file $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]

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
set here [pwd]
cd $project_root
read_sdc $sdc_file
cd $here

# Each partition's own constraints bound its core and grp crossings at 6.0 ns and drop their hold checks. The top's
# constraints never see these paths, because the partition is a macro there, so the flat session declares the same
# relation for every partition's grp clock.
if {$flat_mode eq "func"} {
    foreach clock [get_clocks grp*] {
        set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core] -to $clock
        set_max_delay 6.0 -ignore_clock_latency -from $clock -to [get_clocks core]
        set_false_path -hold -from [get_clocks core] -to $clock
        set_false_path -hold -from $clock -to [get_clocks core]
    }
}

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
