# Antenna handling of the top's ECO (ECO_ANTENNA_TCL), sourced by eco.tcl
# In the second pass the top's ECO routed 1,930 nets again and left 53
# antenna nets (worst cfg_read_data[34], ratio 566 on Metal3), and the
# detailed route after the first round of diodes stayed on one tile for over
# 20 minutes. At the top's global route stage, jumpers had mended 137 of the
# 191 violations before any diode (5_1_grt log). Here the nets that the ECO
# routes again get the same treatment on their global routes, before the
# detailed router lays them, and diodes mend what is left after it.

proc eco_hook_before_detailed_route {} {
  repair_antennas -jumper_only -ratio_margin 20
}

proc eco_hook_antennas {} {
  set rounds [expr { [info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1 }]
  set done 0
  while { $done < $rounds && [check_antennas] } {
    repair_antennas -diode_only -ratio_margin 10
    detailed_route -droute_end_iter 64 -verbose 1
    incr done
  }
  puts "eco: $done diode rounds after the jumpers"
}
