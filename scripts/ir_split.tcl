# Static IR drop of one level on VDD and VSS, run by scripts/ir_split.py
set_thread_count $::env(IR_THREADS)
set out $::env(IR_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Typical corner
# The kit's SRAMs have Liberty power. A hardened partition's timing view has
# none, so its power comes from its own run and is added below.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set partition_power [dict create {*}$::env(IR_PARTITION_POWER)]
set sram_masters {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match RM_IHPSG13_* $master] } {
    lappend sram_masters $master
  } elseif { [dict exists $partition_power $master] } {
    lappend partitions $inst
  } else {
    error "no power for block $master ([$inst getName])"
  }
}
foreach master [lsort -unique $sram_masters] {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach view $::env(IR_VIEWS) {
  read_liberty $view
}
read_sdc $::env(IR_SDC)

# Parasitics
if { $::env(IR_SPEF) != "" } {
  read_spef $::env(IR_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Power at the clocks' default activity
report_power
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts "IR_SPLIT power_w $total"

# A partition's timing view must carry no power of its own, or it would be
# counted twice.
foreach inst $partitions {
  set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
  if { $own != 0 } {
    error "[$inst getName] has $own W from its timing view"
  }
  set watts [dict get $partition_power [[$inst getMaster] getName]]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  puts "IR_SPLIT partition [$inst getName] $watts"
}

# Supply pins
# Each rail is fed over its block pins, which must lie on the highest layer of
# the rail's grid. analyze_power_grid then places its sources on that layer.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name"
  }
  set top_level 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set level [[$wire getTechLayer] getRoutingLevel]
      if { $level > $top_level } {
        set top_level $level
        set top_layer [[$wire getTechLayer] getName]
      }
    }
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == "NULL" } {
          continue
        }
        if { [[$box getTechLayer] getRoutingLevel] != $top_level } {
          error "$net_name pin on [[$box getTechLayer] getName], below the grid's $top_layer"
        }
        incr pins
      }
    }
  }
  if { $pins == 0 } {
    error "$net_name has no block pins"
  }
  puts "IR_SPLIT pins $net_name $top_layer $pins"
}

# Analysis
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -source_type FULL \
    -voltage_file $out/$net_name.voltage.csv \
    -error_file $out/$net_name.errors.rpt
}
