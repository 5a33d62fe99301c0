# Rows and rails clear of the macros
# cut_rows left two rows of the top whole under the south SRAM row (ROW_35
# and ROW_36, y = 136.08 to 143.64 um), so their Metal1 rails crossed five
# SRAMs and touched the macros' own Metal1 (an LVS short at sign-off). These
# procedures cut any row that still overlaps a macro's keep-out, and trim the
# supply rails on Metal1 that cross a macro, at the floorplan and on a routed
# database alike.

proc macro_boxes { block halo } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  return $boxes
}

# Pieces of the span x0..x1 outside the boxes that overlap y0..y1
proc free_spans { x0 y0 x1 y1 boxes } {
  set cuts {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 } {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set spans {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if { $cx0 > $start } {
      lappend spans [list $start [expr { min($cx0, $x1) }]]
    }
    set start [expr { max($start, $cx1) }]
  }
  if { $start < $x1 } {
    lappend spans [list $start $x1]
  }
  return [list [llength $cuts] $spans]
}

proc cut_macro_rows { halo_um min_width_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block [expr { round($halo_um * $dbu) }]]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [free_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes] hits spans
    if { $hits == 0 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set origin_x [$box xMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
      lassign $span x0 x1
      # Whole sites from the row's own origin
      set first [expr { $origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width }]
      set count [expr { ($x1 - $first) / $site_width }]
      if { $count * $site_width < round($min_width_um * $dbu) } {
        continue
      }
      odb::dbRow_create $block ${name}_m$piece $site $first $y $orient HORIZONTAL $count $site_width
      incr piece
    }
    incr cut
  }
  puts "macro rows: $cut rows cut clear of the macros"
  return $cut
}

# Supply rails on Metal1 that cross a macro are cut back to the macro's edge
# and a margin; the pieces keep their net, width and shape type.
proc trim_macro_rails { margin_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [macro_boxes $block [expr { round($margin_um * $dbu) }]]
  set trimmed 0
  set dropped 0
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] != "Metal1" } {
          continue
        }
        lassign [free_spans [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $boxes] hits spans
        if { $hits == 0 } {
          continue
        }
        set layer [$wire getTechLayer]
        set type [$wire getWireShapeType]
        set y0 [$wire yMin]
        set y1 [$wire yMax]
        # A piece that no via joins to the grid would float: it is left out.
        set vias {}
        foreach via [$swire getWires] {
          if { [$via isVia] } {
            lappend vias [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
          }
        }
        odb::dbSBox_destroy $wire
        foreach span $spans {
          lassign $span x0 x1
          set joined 0
          foreach via $vias {
            lassign $via vx0 vy0 vx1 vy1
            if { $vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1 } {
              set joined 1
              break
            }
          }
          if { $joined } {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
          } else {
            incr dropped
          }
        }
        incr trimmed
      }
    }
  }
  puts "macro rows: $trimmed Metal1 rails trimmed clear of the macros, $dropped pieces with no via left out"
  return $trimmed
}
