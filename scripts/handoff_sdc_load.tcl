# One level of the layout in OpenSTA, one corner a session, as sign-off's timing loads it

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "ERROR: $name is not set"
    exit 2
}

proc input_file {path} {
    if {![file readable $path]} {
        puts "ERROR: input $path is missing"
        exit 2
    }
    return $path
}

set level [setting HANDOFF_SDC_LEVEL]
set mode [setting HANDOFF_SDC_MODE]
set corner [setting HANDOFF_SDC_CORNER]
set netlist [input_file [setting HANDOFF_SDC_NETLIST]]
set spef [input_file [setting HANDOFF_SDC_SPEF]]
set project_root [file normalize [setting PROJECT_ROOT [pwd]]]
if {$level ni {dsmac_group dsmac}} {
    puts "ERROR: HANDOFF_SDC_LEVEL is dsmac_group or dsmac, not $level"
    exit 2
}
if {$mode ni {func shift}} {
    puts "ERROR: HANDOFF_SDC_MODE is func or shift, not $mode"
    exit 2
}

# Liberty of the corner
# Standard cells come from the flow's platform folder, SRAMs from the kit, as sign-off reads them.
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default {
        puts "ERROR: HANDOFF_SDC_CORNER is slow, typ or fast, not $corner"
        exit 2
    }
}
read_liberty [input_file [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]

set stream [open $netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]]
close $stream
foreach macro $macros {
    read_liberty [input_file [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}

# The top times each partition through the partition's functional view, in both modes, as its sign-off does.
if {$level eq "dsmac"} {
    read_liberty [input_file [setting HANDOFF_SDC_PARTITION_VIEW]]
    lappend macros dsmac_group
}

read_verilog $netlist
link_design $level
read_spef $spef

# Every core and grp crossing is bounded above, so the warning that the two have no common period adds nothing.
suppress_msg 1010

# Source constraints, read as sign-off reads them
# Sign-off picks the register nearest each clock's mean arrival among the standard-cell registers, since it sees the
# SRAMs and the partitions as macros. Here the list of register clock pins that at_mean_arrival reads leaves them out,
# so that the same register is picked. A constant on their clock pins would do the same, but OpenSTA keeps endpoints of
# it after unset_case_analysis. The SPEF is read again afterwards, because a net reduced while the SDC asked for arrivals keeps
# its model through a later set_load.
namespace eval ::clock_arrival::sta {
    variable listed 0
}
proc ::clock_arrival::sta::all_registers {args} {
    variable listed
    incr listed
    set pins {}
    foreach pin [::sta::all_registers {*}$args] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macros} { lappend pins $pin }
    }
    return $pins
}

proc read_source_constraints {sdc_file} {
    global project_root spef mode cell_corner
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $cell_corner] {
        set ::$name $value
        set ::env($name) $value
    }
    set here [pwd]
    cd $project_root
    read_sdc $sdc_file
    cd $here

    if {[llength [array names ::clock_arrival::chosen]] && !$::clock_arrival::sta::listed} {
        puts "ERROR: at_mean_arrival no longer lists registers through sta::all_registers, so macros are not left out"
        exit 2
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    read_spef $spef
}

# Analysis settings of sign-off's timing, which are no part of either constraint set
proc signoff_analysis {} {
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
