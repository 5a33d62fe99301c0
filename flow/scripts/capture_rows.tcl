# Capture registers at the SRAM pins
# A read leaves the macro late in the cycle, so the register that captures
# each data pin must sit at the pins. Left to the placer, these flops drifted
# toward the logic that they feed, one of them 1.9 mm from its pin, so each is
# fixed in one of the two rows nearest its macro's pin edge, beside its pin,
# before global placement. Regions served worse: other cells crowded into them
# and the detailed placer stalled.
proc capture_rows { macro_name first_row_y step } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set orient_of_row [dict create]
  foreach row [$block getRows] {
    dict set orient_of_row [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # Flops on the data pins, west to east by pin
  set macro [$block findInst $macro_name]
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [$net getITerms] {
      if { [[$load getMTerm] getName] == "D" && [[[$load getInst] getMaster] isCore] } {
        lappend flops [list $pin_x [$load getInst]]
      }
    }
  }

  # Alternate rows, each flop at its pin or just east of its row neighbour
  set first_row [expr { round($first_row_y * $dbu) }]
  set row_ends [dict create 0 0 1 0]
  set index 0
  foreach pair [lsort -integer -index 0 $flops] {
    lassign $pair pin_x flop
    set width [[$flop getMaster] getWidth]
    set row [expr { $index % 2 }]
    set x [expr { max(($pin_x - $width / 2) / $site_width * $site_width, [dict get $row_ends $row]) }]
    set y [expr { $first_row + $step * $row * $row_height }]
    $flop setOrient [dict get $orient_of_row $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set row_ends $row [expr { $x + $width }]
    incr index
  }
  puts "capture: [llength $flops] flops of $macro_name fixed at its pins"
}
