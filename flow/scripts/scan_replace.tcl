# Scan flops, before the power grid
# Each flop becomes its scan twin and is tagged with its clock domain, so that
# the stitching after global placement can build one chain set a domain and
# put a lockup latch (sg13g2_dllrq_1) wherever a chain has to change domain.
# Until then every SCD pin follows its own flop's Q, which adds no wire.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Chains of each domain, numbered as the twelve scan ports of the level
set ::scan_chains_of_domain [dict create core {0 1 2 3 4 5 6 7 8 9} grp {10 11} ctl {10 11}]
set max_chain_length 800

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "scan_en is not a port of [$block getName]"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

proc scan_domain { inst } {
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    set name [get_name $clock]
    if { $name != "scan" } {
      lappend clocks $name
    }
  }
  return [lsort -unique $clocks]
}

# Flops
# The reset synchronizers and the first stage of every two-flop synchronizer
# stay out of the chains: a shift must never reset a domain, and a chain must
# never end on a first stage. They are found by the wrappers' register names.
# Domains are read for every flop before the first edit, since each edit
# makes the timer trace the clocks again.
set flops {}
set kept_out 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $name] } {
    continue
  }
  if { [regexp {/(first_stage|second_stage)(\\?\[\d+\\?\])?\$} [$inst getName]] } {
    incr kept_out
    continue
  }
  set domain [scan_domain $inst]
  if { [llength $domain] != 1 || ![dict exists $::scan_chains_of_domain $domain] } {
    utl::error FLW 902 "flop [$inst getName] is clocked by '$domain', not by one known domain"
  }
  lappend flops [list $inst $domain]
}

# The twin has two more pins, which swapMaster refuses, so each flop is
# built anew under its own name.
set replaced [dict create]
set area_before 0
set area_after 0
foreach flop_domain $flops {
  lassign $flop_domain inst domain
  set master [$inst getMaster]
  set twin [$db findMaster [dict get $scan_twin [$master getName]]]
  set area_before [expr { $area_before + [$master getWidth] * [$master getHeight] }]
  set area_after [expr { $area_after + [$twin getWidth] * [$twin getHeight] }]
  set flop_name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en
  if { [dict exists $nets Q] } {
    [$flop findITerm SCD] connect [dict get $nets Q]
  }
  odb::dbStringProperty_create $flop scan_domain $domain
  dict incr replaced $domain
}

# Clock gates
# The clockgate pass ties each test enable low. Every gate opens in shift.
set joined 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if { $net == $scan_en } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr joined
  if { $net != "NULL" && [llength [$net getITerms]] == 1 } {
    foreach iterm [$net getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Chain plan
set dbu [$block getDbUnitsPerMicron]
dict for {domain count} $replaced {
  set chains [llength [dict get $::scan_chains_of_domain $domain]]
  set length [expr { int(ceil(double($count) / $chains)) }]
  puts "scan: $count flops on $domain, $chains chains of up to $length"
  # The chains are only built after global placement, so a domain that is too
  # long for its scan ports is reported here and stopped by the stitching.
  if { $length > $max_chain_length } {
    utl::warn FLW 904 "$domain needs chains of $length flops, more than $max_chain_length"
  }
}
puts "scan: $kept_out synchronizer flops kept out, $joined clock gates joined to scan_en"
puts [format "scan: flop area %.0f um2 grew to %.0f um2" \
  [expr { $area_before / double($dbu * $dbu) }] [expr { $area_after / double($dbu * $dbu) }]]
