# Static IR drop of one level on VDD and VSS, run by scripts/ir_split.py
set_thread_count $::env(IR_THREADS)
set out $::env(IR_OUT)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Strap sets removed for a grid experiment
# Each entry names a net, a layer and a place in um across the straps, or
# "all". A strap that is also a block pin loses its pin too, so that the
# rail is not fed where no metal is left.
proc covers { box place dbu } {
  if { $place == "all" } {
    return 1
  }
  set at [expr { round($place * $dbu) }]
  if { [$box getDX] < [$box getDY] } {
    return [expr { [$box xMin] <= $at && $at <= [$box xMax] }]
  }
  return [expr { [$box yMin] <= $at && $at <= [$box yMax] }]
}

set dbu [$block getDbUnitsPerMicron]
foreach {net_name layer_name place} $::env(IR_REMOVE) {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [$tech findLayer $layer_name] == "NULL" } {
    error "no net $net_name or layer $layer_name to remove straps from"
  }
  set wires 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == $layer_name && [covers $wire $place $dbu] } {
        odb::dbSBox_destroy $wire
        incr wires
      }
    }
  }
  # A block pin holds many boxes, so it is made again from the boxes that stay.
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == $layer_name
             && [covers $box $place $dbu] } {
          incr pins
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if { [llength $kept] == [llength [$bpin getBoxes]] } {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if { $kept != {} } {
        set bpin [odb::dbBPin_create $bterm]
        foreach box $kept {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
      }
    }
  }
  if { $wires == 0 } {
    error "no $net_name wire on $layer_name at $place"
  }
  puts "IR_SPLIT removed $net_name $layer_name $place $wires $pins"
}

# Typical corner
# The kit's SRAMs have Liberty power. A hardened partition's timing view has
# none, so its power comes from its own run and is added below.
read_liberty $::env(IR_STDCELL_LIB)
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
  read_liberty $::env(IR_SRAM_LIB_DIR)/${master}_typ_1p20V_25C.lib
}
foreach view $::env(IR_VIEWS) {
  read_liberty $view
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

if { $::env(IR_MODE) == "shift" } {
  # Shift activity
  # Every input holds still but the scan inputs, and every register output
  # switches at the toggle rate of the shifted data, in transitions a scan_clk
  # cycle. The logic between them takes the propagated activity, and the clock
  # network its clock's. SRAM and partition outputs are left out, because the
  # tool keeps no activity set on them.
  set toggle $::env(IR_TOGGLE)
  set_power_activity -input -activity 0 -duty 0.5
  set_power_activity -input_ports [get_ports -quiet scan_in*] -activity $toggle -duty 0.5
  set sources {}
  foreach pin [all_registers -edge_triggered -output_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend sources $pin
    }
  }
  set_power_activity -pins $sources -activity $toggle -duty 0.5
  set taken 0
  foreach pin $sources {
    if { [lindex [get_property $pin activity] 2] == "user" } {
      incr taken
    }
  }
  puts "IR_SPLIT shift sources [llength $sources] $taken toggle $toggle"
} else {
  # Workload activity
  # The sign-off run's file keeps its table in the namespace ::so. Clock network
  # pins take their clock's activity from the constraints instead, which is
  # counted as set. A pin left unknown switches at zero.
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
}
set origins {}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] == "NULL" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
puts "IR_SPLIT activity $origins"

# Power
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

# Cells off the grid
# A cell whose supply pins are on no net draws no current in the analysis, so
# each one is listed with its power and the split fails.
foreach inst [sta::network_leaf_instances] {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      puts "IR_SPLIT unconnected [get_full_name $inst] $watts"
      break
    }
  }
}

# Layer resistances
# The database holds the flow's set_layer_rc values, which fit signal wires
# (Metal1 ten times the sheet value, vias a tenth of a cut). The grid is
# analysed with the technology LEF's sheet and cut resistances instead.
foreach {name ohms} $::env(IR_OHMS) {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    error "technology LEF layer $name is not in the database"
  }
  $layer setResistance $ohms
}
set lef_layers [dict keys $::env(IR_OHMS)]

# Supply pins
# Each rail is fed over its block pins, which must lie on the highest layer of
# the rail's grid. A pin on a lower layer is an error, because the analysis
# would feed the rail there as well.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "no net $net_name"
  }
  set top_level 0
  set used {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        if { [$wire getTechVia] != "NULL" } {
          set via [$wire getTechVia]
        } else {
          set via [$wire getBlockVia]
        }
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] != "NULL" } {
            dict set used [[$box getTechLayer] getName] 1
          }
        }
        continue
      }
      dict set used [[$wire getTechLayer] getName] 1
      set level [[$wire getTechLayer] getRoutingLevel]
      if { $level > $top_level } {
        set top_level $level
        set top_layer [[$wire getTechLayer] getName]
      }
    }
  }
  foreach name [dict keys $used] {
    if { $name ni $lef_layers } {
      error "$net_name has shapes on $name, which has no resistance in the technology LEF"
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
  analyze_power_grid -net $net_name \
    -voltage_file $out/$net_name.voltage.csv \
    -error_file $out/$net_name.errors.rpt
}
