# Partition views for the top, one corner a session
# With several corners loaded, every timing model takes the slow corner's
# clock to output and hides hold misses at the top, so each corner is
# written by a session of its own.
set corner $::env(VIEW_CORNER)
# A mode other than func names its views after it (dsmac_group_shift_slow.lib).
# Those carry the checks of the shift constraints, where the grp registers
# hang on the scan_clk pin, and are timing models only.
set mode func
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) != "" } {
  set mode $::env(VIEW_MODE)
}
set view [expr { $mode == "func" ? $corner : "${mode}_$corner" }]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set routed [expr { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] }]
if { $routed } {
  set ::clock_tree_built 1
}

# The model would count the clock port's driving cell into every arc, so the
# constraints are read without their driving cells.
set sdc [open $::env(VIEW_SDC)]
set text [read $sdc]
close $sdc
set stripped [file join $::env(VIEW_DIR) view_$view.sdc]
set out [open $stripped w]
puts $out [regsub -all -line {^set_driving_cell .*$} $text ""]
close $out
read_sdc $stripped

# The constraints written at placement have ideal clocks, and a model written
# on them left the partition's own tree (1.7 to 2.0 ns at slow) out of every
# arc, until the third pass. The routed tree is propagated here.
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view \
  [file join $::env(VIEW_DIR) $::env(DESIGN_NAME)_$view.lib]
if { $corner != "slow" || $mode != "func" } {
  exit
}

# Abstract
# Inside the partition only its supply straps use TopMetal1, and they are
# pins, so the blanket obstruction on that layer is dropped: it would cover
# the pins on which the top's grid lands its vias. The top keeps every
# obstruction.
set lef [file join $::env(VIEW_DIR) $::env(DESIGN_NAME).lef]
write_abstract_lef -bloat_occupied_layers $lef

# Antenna values of the pins
# write_abstract_lef states none, so the level above would judge no gate
# behind an input and no driver behind an output (abstract_antennas.py).
exec [info nameofexecutable] -python -no_splash -threads 1 -exit \
  $::env(PROJECT_ROOT)/flow/scripts/abstract_antennas.py --odb $::env(VIEW_ODB) --lef $lef >@ stdout 2>@ stderr
if { $::env(DESIGN_NAME) != "dsmac_group" } {
  exit
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if { [string trim $line] == "OBS" } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*(LAYER|END)} $line] } {
    set skip [regexp {LAYER TopMetal1 ;} $line]
  }
  if { !$skip } {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
