# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain_length 800

# Level
# The partition has twelve scan ports of its own. The top has sixty, of which
# the first 48 belong to the partitions' chains and stay as they are.
set scan_port_count 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[\d+\]$} [$bterm getName]] } {
    incr scan_port_count
  }
}
switch $scan_port_count {
  12 {
    set chains_of_domain [dict create core {0 1 2 3 4 5 6 7 8 9} grp {10 11}]
  }
  60 {
    set chains_of_domain [dict create core {48 49 50 51 52 53 54 55 56 57} ctl {58 59}]
  }
  default {
    utl::error FLW 930 "[$block getName] has $scan_port_count scan inputs, neither a partition (12) nor the top (60)"
  }
}

# Flops by domain
set flops_of_domain [dict create]
foreach inst [$block getInsts] {
  set tag [odb::dbStringProperty_find $inst scan_domain]
  if { $tag == "NULL" } {
    continue
  }
  set domain [$tag getValue]
  if { ![dict exists $chains_of_domain $domain] } {
    utl::error FLW 931 "flop [$inst getName] is in domain $domain, which has no scan ports here"
  }
  set box [$inst getBBox]
  dict lappend flops_of_domain $domain \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
foreach domain [dict keys $chains_of_domain] {
  if { ![dict exists $flops_of_domain $domain] } {
    utl::error FLW 932 "no flop is tagged with domain $domain, so its scan ports would stay tied"
  }
  if { [llength [dict get $flops_of_domain $domain]] < [llength [dict get $chains_of_domain $domain]] } {
    utl::error FLW 939 "domain $domain has fewer flops than chains"
  }
}

set die_area [$block getDieArea]
set die [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]
set long_axis [expr { [$die_area dx] >= [$die_area dy] ? 1 : 2 }]

proc pin_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 933 "port $name is missing"
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    utl::error FLW 934 "port $name has no pin placed"
  }
  set box [[lindex $bpins 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Walk of one slab
# Coordinates are turned so that v is the distance from the pin edge and u
# runs along that edge. Each half is cut into bands about sqrt(2 W H / n)
# deep, which gave the shortest chains of the depths tried on the partition
# (126.6 mm against 129.6 mm at 1 and 136.7 mm at 5).
proc serpentine { flops outward } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set u0 [lindex [lsort -real -index 1 $flops] 0 1]
  set u1 [lindex [lsort -real -index 1 $flops] end 1]
  set v0 [lindex [lsort -real -index 2 $flops] 0 2]
  set v1 [lindex [lsort -real -index 2 $flops] end 2]
  set band [expr { max(1.0, sqrt(2.0 * max($u1 - $u0, 1) * max($v1 - $v0, 1) / [llength $flops])) }]
  set banded {}
  foreach flop $flops {
    lassign $flop inst u v
    set index [expr { int(($v - $v0) / $band) }]
    set along [expr { $index % 2 ? -$u : $u }]
    lappend banded [list $inst $index $along]
  }
  set order [expr { $outward ? "-increasing" : "-decreasing" }]
  set banded [lsort -real -index 2 $banded]
  set banded [lsort -integer $order -index 1 $banded]
  return [lmap item $banded { lindex $item 0 }]
}

proc slab_order { flops edge in_pin die } {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set turned {}
  foreach flop $flops {
    lassign $flop inst x y
    switch $edge {
      south { lappend turned [list $inst $x [expr { $y - $die_y0 }]] }
      north { lappend turned [list $inst $x [expr { $die_y1 - $y }]] }
      west { lappend turned [list $inst $y [expr { $x - $die_x0 }]] }
      east { lappend turned [list $inst $y [expr { $die_x1 - $x }]] }
    }
  }
  set turned [lsort -real -index 1 $turned]
  set half [expr { [llength $turned] / 2 }]
  set low [lrange $turned 0 [expr { $half - 1 }]]
  set high [lrange $turned $half end]
  set in_u [expr { $edge == "south" || $edge == "north" ? [lindex $in_pin 0] : [lindex $in_pin 1] }]
  set split_u [lindex $turned $half 1]
  if { $in_u <= $split_u } {
    return [concat [serpentine $low 1] [serpentine $high 0]]
  }
  return [concat [serpentine $high 1] [serpentine $low 0]]
}

proc pin_edge { point die } {
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $point x y
  set distances [list [list south [expr { $y - $die_y0 }]] [list north [expr { $die_y1 - $y }]] \
                      [list west [expr { $x - $die_x0 }]] [list east [expr { $die_x1 - $x }]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Chain ends
# An input port with no load may have no net yet. A port buffer, if the
# placer inserted one, stays at the head of the chain.
proc chain_head { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set output [[[lindex $loads 0] getInst] findITerm X]
    if { [$output getNet] != "NULL" } {
      return [$output getNet]
    }
  }
  if { [llength $loads] > 0 } {
    utl::error FLW 935 "$name already drives [llength $loads] pins"
  }
  return $net
}

# The RTL ties each unstitched scan output low. The tie cell's load that leads
# to the port (the port itself or its buffer) is moved onto the chain, and the
# tie cell goes once nothing else uses it.
proc chain_tail { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink $bterm
  set tied [$bterm getNet]
  while { $tied != "NULL" } {
    set drivers {}
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
    if { [llength $drivers] != 1 } {
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_buf_* $master] && [llength [$tied getITerms]] + [llength [$tied getBTerms]] == 2 } {
      set sink [$driver findITerm A]
      set tied [$sink getNet]
      continue
    }
    if { ![string match sg13g2_tie* $master] } {
      utl::error FLW 936 "$name is driven by [$driver getName] ($master), not by a tie cell"
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
    set iterms [$tied getITerms]
    if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $tied
    } elseif { [llength $iterms] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
}

proc flop_output { inst chain position } {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_$position"]
    $output connect $net
  }
  return $net
}

# Stitching
# Each domain has a chain set of its own, so no chain changes clock domain and
# no lockup latch is needed. The domain's flops are cut into one slab a chain
# along the die's long axis, in equal counts, and each slab is walked as a U
# that opens towards its scan pins: out along the half nearer scan_in, back
# along the other half.
set summary {}
dict for {domain flops} $flops_of_domain {
  set chains [dict get $chains_of_domain $domain]
  set count [llength $flops]
  set longest [expr { ($count + [llength $chains] - 1) / [llength $chains] }]
  if { $longest > $max_chain_length } {
    utl::error FLW 937 "$domain has $count flops, so its [llength $chains] chains would hold $longest flops, more than $max_chain_length"
  }

  # Chains in pin order along the long axis, slabs in the same order
  set ranked {}
  foreach chain $chains {
    set in_pin [pin_center "scan_in\[$chain\]"]
    lappend ranked [list $chain [lindex $in_pin [expr { $long_axis - 1 }]] $in_pin]
  }
  set ranked [lsort -real -index 1 [lsort -integer -index 0 $ranked]]
  set flops [lsort -real -index $long_axis $flops]
  set shorter [expr { $count / [llength $chains] }]
  set longer_chains [expr { $count % [llength $chains] }]

  set first 0
  foreach entry $ranked {
    lassign $entry chain axis in_pin
    set length [expr { $shorter + ([lsearch $ranked $entry] < $longer_chains ? 1 : 0) }]
    set slab [lrange $flops $first [expr { $first + $length - 1 }]]
    incr first $length
    set order [slab_order $slab [pin_edge $in_pin $die] $in_pin $die]

    set net [chain_head "scan_in\[$chain\]"]
    set wire 0
    lassign $in_pin last_x last_y
    set position 0
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [flop_output $inst $chain $position]
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
      lassign [list $x $y] last_x last_y
      incr position
    }
    if { [regexp {/first_stage\M} [[lindex $order end] getName]] } {
      utl::error FLW 938 "chain $chain would end on the synchronizer stage [[lindex $order end] getName]"
    }
    chain_tail "scan_out\[$chain\]" $net
    lassign [pin_center "scan_out\[$chain\]"] out_x out_y
    set wire [expr { $wire + abs($out_x - $last_x) + abs($out_y - $last_y) }]
    lappend summary [list $chain $domain $length [expr { $wire / double($dbu) }]]
  }
}

# Summary
set total 0
set wire 0
foreach line [lsort -integer -index 0 $summary] {
  lassign $line chain domain length length_um
  puts [format "scan: chain %2d  %-4s  %4d flops  %8.0f um" $chain $domain $length $length_um]
  incr total $length
  set wire [expr { $wire + $length_um }]
}
puts [format "scan: %d chains, %d flops, %.0f um of chain wire (Manhattan, pin to pin)" \
  [llength $summary] $total $wire]
puts "scan: 0 lockup latches, since no chain leaves its clock domain"
