# Antenna rounds of the top's ECO (ECO_ANTENNA_TCL), sourced by eco.tcl
# In the second pass the router's first pass after the first round's diodes
# stayed on one tile for over 20 minutes, and the top's ECO then took no
# round at all (53 nets left). A trial on that database with sign-off's
# parasitics routed 3,428 nets, found 57 antenna nets, and routed 91 diodes
# clean in 14 minutes with no stall. Jumpers on the global routes ahead of the
# detailed route, tried first, left pins without an access point (DRT-1231).
# Diodes are sized for 10% over the ratio, since the router lays some of the
# rerouted wires longer than the check before it sees.

proc eco_hook_antennas {} {
  set rounds [expr { [info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3 }]
  set done 0
  while { $done < $rounds && [check_antennas] } {
    repair_antennas -ratio_margin 10
    detailed_route -droute_end_iter 64 -verbose 1
    incr done
  }
  puts "eco: $done antenna rounds"
}
