# Flat setup and hold of the top through its partitions, one mode and corner a session

source [file join [file dirname [info script]] flat_load.tcl]

# Every core and grp crossing is bounded above, so the warning that the two have no common period adds nothing.
suppress_msg 1010

set report_file [setting FLAT_REPORT]
set summary_file [setting FLAT_SUMMARY]
set path_count [setting FLAT_PATH_COUNT 5]
set problems {}
set report [open $report_file w]

puts $report "Flat timing of dsmac, mode $flat_mode, corner $flat_corner"
puts $report ""
puts $report "Top netlist        $top_netlist"
puts $report "Partition netlist  $group_netlist"
puts $report "Partitions         $partitions"
puts $report "Constraints        $sdc_file"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock register
    puts $report [format "  %-10s %s budgets from %s" reference $clock $register]
}
puts $report "Partition SDC      $group_sdc_file at every partition"
foreach entry $partition_constraints {
    puts $report [format "  %-10s %s" {*}$entry]
}
foreach command [lsearch -all -inline $partition_left_out {* *}] {
    puts $report [format "  %-10s %s" "left out" $command]
}
set settings [lsearch -all -inline -not $partition_left_out {* *}]
if {[llength $settings]} {
    puts $report [format "  %-10s %s" "left out" [join $settings {, }]]
}
puts $report "Liberty            $cell_library"
puts $report "                   SRAM $sram_corner ([join $macros {, }])"
puts $report ""

# Parasitics
puts $report "Parasitics"
foreach entry $parasitics {
    puts $report [format "  %-10s %s" {*}$entry]
}
if {![llength $parasitics]} { puts $report "  none read" }
puts $report "  unannotated drivers            $unannotated ($unloaded more without loads)"
puts $report "  partially unannotated drivers  $partial"
puts $report ""
lappend problems {*}$parasitic_problems

# Slack by clock and check
# A path end is keyed by its capturing clock and its kind of check. The worst end of each key comes from one search a
# clock, and the total negative slack from every failing endpoint.
proc end_key {path_end side} {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set kind [$path_end check_role]
    if {[$path_end is_path_delay]} {
        set kind ${side}_delay
    }
    return [list $clock $kind]
}

proc slack_table {side} {
    set worst {}
    set searches [list {}]
    foreach clock [all_clocks] { lappend searches [list -to $clock] }
    lappend searches [list -to [all_outputs]]
    foreach search $searches {
        foreach path_end [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set key [end_key $path_end $side]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
        }
    }

    # A clock's outputs and path delays share its path group, so a worse one of those hides the clock's register
    # checks from the searches above. Such a clock is searched further down its endpoints until a register check turns
    # up or none are left.
    foreach clock [all_clocks] {
        set key [list [get_name $clock] [expr {$side eq "max" ? "setup" : "hold"}]]
        set count 64
        while {![dict exists $worst $key]} {
            set path_ends [find_timing_paths -to $clock -path_delay $side -group_path_count $count \
                               -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach path_end $path_ends {
                if {[end_key $path_end $side] ne $key} continue
                set slack [get_property $path_end slack]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
            }
            if {[llength $path_ends] < $count} break
            set count [expr {$count * 16}]
        }
    }

    # A failing endpoint also sets the worst of its key, so that no key with failures goes without a row.
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set key [end_key $path_end $side]
        set slack [get_property $path_end slack]
        if {![dict exists $total $key]} { dict set total $key 0.0 }
        dict set total $key [expr {[dict get $total $key] + $slack}]
        dict incr failing $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    set rows {}
    foreach key [lsort [dict keys $worst]] {
        lappend rows [list {*}$key [dict get $worst $key] \
                          [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}] \
                          [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]]
    }
    return $rows
}

set figures {}
foreach side {max min} title {Setup Hold} check {setup hold} {
    set rows [slack_table $side]
    puts $report "$title slack by clock and check (ns)"
    puts $report [format "  %-10s %-16s %10s %12s %8s" clock check worst TNS failing]
    set worst_all ""
    set total_all 0.0
    set failing_all 0
    foreach row $rows {
        lassign $row clock kind worst total failing
        puts $report [format "  %-10s %-16s %10.3f %12.3f %8d" $clock $kind $worst $total $failing]
        if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
        set total_all [expr {$total_all + $total}]
        incr failing_all $failing
    }
    puts $report ""

    # Every clock of the mode must have endpoints of this check.
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![llength [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $rows $check] $name]]} {
            lappend problems "no $check endpoint of clock $name"
        }
    }
    if {$worst_all eq ""} {
        lappend problems "no $check path found"
    } elseif {$worst_all < 0.0} {
        lappend problems [format "%s WNS %.3f ns, TNS %.3f ns over %d endpoints" $check $worst_all $total_all $failing_all]
    }
    dict set figures $check [list $worst_all $total_all $failing_all]
}

# Worst paths
foreach side {max min} title {setup hold} {
    puts $report "Worst $title paths, $path_count a path group"
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 3
    puts $report [sta::redirect_string_end]
}

# Result
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts $report "Result: $result"
foreach problem $problems { puts $report "  $problem" }
close $report

lassign [dict get $figures setup] setup_worst setup_total setup_failing
lassign [dict get $figures hold] hold_worst hold_total hold_failing
set line [format "flat %-5s %-4s setup WNS %8s TNS %10s (%d)  hold WNS %8s TNS %10s (%d)  unannotated %d/%d  %s" \
              $flat_mode $flat_corner [ns $setup_worst] [ns $setup_total] $setup_failing \
              [ns $hold_worst] [ns $hold_total] $hold_failing $unannotated $partial $result]
set summary [open $summary_file w]
puts $summary $line
foreach problem $problems { puts $summary "  $problem" }
close $summary
puts $line
foreach problem $problems { puts "  $problem" }
exit [expr {$result eq "PASS" ? 0 : 1}]
