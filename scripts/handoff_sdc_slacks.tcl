# Slack of every endpoint and port of one level, mode and corner under one constraint set

source [file join [file dirname [info script]] handoff_sdc_load.tcl]

set constraint_set [setting HANDOFF_SDC_SET]
set constraints [input_file [setting HANDOFF_SDC_CONSTRAINTS]]
set output_file [setting HANDOFF_SDC_SLACKS]

# Constraints
# The source set is read as sign-off reads it. The hand-off set is read as a plain file, which has to stand alone: none
# of sign-off's procedures, no clock propagated by this script, no flow variable.
switch $constraint_set {
    source { read_source_constraints $constraints }
    handoff {
        read_sdc $constraints
        if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
            puts "ERROR: $constraints defines sign-off's SDC procedures"
            exit 2
        }
    }
    default {
        puts "ERROR: HANDOFF_SDC_SET is source or handoff, not $constraint_set"
        exit 2
    }
}
signoff_analysis

# Slacks in ns, the worst of each check and then each endpoint and port
set stream [open $output_file.part w]
puts $stream "set\t$constraint_set\t$constraints"
foreach side {max min} {
    puts $stream "worst\t$side\t[format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
}
set endpoints 0
foreach pin [sta::endpoints] {
    puts $stream "endpoint\t[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
    incr endpoints
}
set ports 0
foreach port [get_ports *] {
    puts $stream "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
    incr ports
}
puts $stream "end\t$endpoints\t$ports"
close $stream
file rename -force $output_file.part $output_file
puts "slacks $level $mode $corner $constraint_set: $endpoints endpoints, $ports ports"
