# Cell count, buffering and timing of the synthesized reseq
set out $::env(RESEQ_OUT)
set contexts $::env(RESEQ_CONTEXTS)

read_lef $::env(RESEQ_TECH_LEF)
read_lef $::env(RESEQ_STDCELL_LEF)
read_lef $::env(RESEQ_SRAM_LEF)
read_liberty $::env(RESEQ_STDCELL_LIB)
read_liberty $::env(RESEQ_SRAM_LIB)
read_verilog $out/reseq.v
link_design reseq

# Core clock alone
# The ports carry no input or output delay, so only register and SRAM paths
# are timed. Clocks are ideal and no wire has a load before placement.
create_clock -name core -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core]

# Cell count as the flow takes it at the floorplan
# Every instance but the SRAM, less the sg13g2_buf_* buffers of the
# synthesis. Tie cells, inverters and clock gates are counted.
set flop_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
proc count_cells { block flop_masters } {
  set cells 0
  set buffers 0
  set ties 0
  set flops 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] } {
      incr macros
      continue
    }
    incr cells
    if { [string match sg13g2_buf_* $name] } {
      incr buffers
    } elseif { [string match sg13g2_tie* $name] } {
      incr ties
    } elseif { [lsearch -exact $flop_masters $name] >= 0 } {
      incr flops
    }
  }
  return [list $cells $buffers $ties $flops $macros]
}
lassign [count_cells $block $flop_masters] synth_cells synth_buffers synth_ties flops macros

# Every edge-triggered register of the timer must be one of the flops counted.
set registers [llength [all_registers -edge_triggered -cells]]
if { $registers != $flops + $macros } {
  puts "reseq_synth: error: $registers edge-triggered registers against $flops flops and $macros SRAM"
  exit 1
}

# Buffering
# The synthesis buffers are removed, as the flow does at the floorplan, and
# repair_design then buffers for slew, capacitance and fanout.
remove_buffers
lassign [count_cells $block $flop_masters] unbuffered_cells
repair_design -pre_placement
lassign [count_cells $block $flop_masters] buffered_cells
set repair_buffers [expr { $buffered_cells - $unbuffered_cells }]

# Worst setup path
report_worst_slack -max -digits 3 > $out/worst_slack.rpt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 \
  > $out/worst_path.rpt

# Register paths without the SRAM
# The window SRAM's clock to output takes most of the cycle, so the paths
# between the logic's own registers and clock gates are reported apart.
set flop_cells {}
set logic_ends {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [lsearch -exact $flop_masters $master] >= 0 } {
    lappend flop_cells $inst
    lappend logic_ends [get_pins -of_objects $inst -filter "name==D"]
  } elseif { $master == "sg13g2_slgcp_1" } {
    lappend logic_ends [get_pins -of_objects $inst -filter "name==GATE"]
  }
}
report_checks -path_delay max -from $flop_cells -to $logic_ends -group_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $out/register_path.rpt

# Context loop
# A decision reads the captured entry (decide_entry_q), compares the sequence
# number, increments the expected one and writes the entry back into the
# context table (table_q), and into decide_entry_q when the next frame has
# the same DSID. The loop runs from a decide_entry_q flop to the D pin of a
# table_q or decide_entry_q flop, in one cycle.
set loop_starts {}
set loop_ends {}
foreach inst $flop_cells {
  set name [get_full_name $inst]
  if { [regexp {^decide_entry_q\[\d+\]} $name] } {
    lappend loop_starts $inst
    lappend loop_ends [get_pins -of_objects $inst -filter "name==D"]
  } elseif { [regexp {^table_q\[\d+\]} $name] } {
    lappend loop_ends [get_pins -of_objects $inst -filter "name==D"]
  }
}
set entry_bits 69
if { [llength $loop_starts] != $entry_bits || [llength $loop_ends] != $entry_bits * ($contexts + 1) } {
  puts "reseq_synth: error: found [llength $loop_starts] decide_entry_q flops and [llength $loop_ends] loop ends,\
    expected $entry_bits and [expr { $entry_bits * ($contexts + 1) }]"
  exit 1
}
report_checks -path_delay max -from $loop_starts -to $loop_ends -group_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $out/context_loop.rpt

set figures [open $out/figures.txt w]
puts $figures "contexts $contexts"
puts $figures "synth_cells $synth_cells"
puts $figures "synth_buffers $synth_buffers"
puts $figures "synth_ties $synth_ties"
puts $figures "flops $flops"
puts $figures "macros $macros"
puts $figures "unbuffered_cells $unbuffered_cells"
puts $figures "repair_buffers $repair_buffers"
puts $figures "buffered_cells $buffered_cells"
close $figures
