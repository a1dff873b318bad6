# Spare cell islands and tie cell pairs

# Collect the occupied site spans of every row from the placed cells, the
# macros with their halos and the regions, so that new cells go into free
# sites alone
proc spare_site_map {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set taken [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    dict set taken $index {}
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row_y0 row_y1
      if {$row_y0 < $y1 && $row_y1 > $y0} {
        dict set taken $index [linsert [dict get $taken $index] end [list $x0 $x1]]
      }
    }
  }
  return [dict create rows $rows taken $taken]
}

# Find the free span nearest to a point that fits a width, within a number
# of rows of it; returns row index and x, or an empty list
proc spare_free_slot {map_name x y width {reach 40}} {
  upvar 1 $map_name map
  set rows [dict get $map rows]
  set best {}
  set best_cost 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y0 row_y1 row_x0 row_x1 site
    set row_distance [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
    if {$row_distance > $reach * ($row_y1 - $row_y0)} {
      continue
    }
    if {$best ne "" && $row_distance >= $best_cost} {
      continue
    }
    set spans [lsort -integer -index 0 [dict get $map taken $index]]
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {min($span_x0, $row_x1) - $width}]
      if {$high >= $low} {
        set wanted [expr {$x - $width / 2}]
        set left [expr {min(max($wanted, $low), $high)}]
        set left [expr {$row_x0 + (($left - $row_x0) / $site) * $site}]
        if {$left < $low} {
          set left [expr {$left + $site}]
        }
        if {$left <= $high} {
          set cost [expr {$row_distance + abs($left + $width / 2 - $x)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $index $left]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  return $best
}

# Put one cell into the nearest free slot and take its sites
proc spare_put {map_name inst x y} {
  upvar 1 $map_name map
  set width [[$inst getMaster] getWidth]
  set slot [spare_free_slot map $x $y $width]
  if {$slot eq ""} {
    error "spares: no free sites for [$inst getName] near [format %.2f,%.2f [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
  }
  lassign $slot index left
  lassign [lindex [dict get $map rows] $index] row_y0 row_y1 row_x0 row_x1 site orient
  $inst setOrient $orient
  $inst setLocation $left $row_y0
  $inst setPlacementStatus FIRM
  dict set map taken $index [linsert [dict get $map taken $index] end [list $left [expr {$left + $width}]]]
}

# Create one island around a point: its tie pair first, then each logic cell,
# every input held by the TIEHI for AND-type cells and by the TIELO else
proc spare_island {map_name name x y recipe} {
  upvar 1 $map_name map
  set block [ord::get_db_block]
  set db [ord::get_db]
  set high_net [odb::dbNet_create $block spare_${name}_hi]
  set low_net [odb::dbNet_create $block spare_${name}_lo]
  set tie_high [odb::dbInst_create $block [$db findMaster $::settings(spare_tie_high)] spare_${name}_tie_hi]
  set tie_low [odb::dbInst_create $block [$db findMaster $::settings(spare_tie_low)] spare_${name}_tie_lo]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  spare_put map $tie_high $x $y
  spare_put map $tie_low $x $y

  set index 0
  foreach {master count} $recipe {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
      error "spares: no cell $master"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $cell_master spare_${name}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[string match {AND*} $master] || [string match {NAND*} $master]} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
      }
      spare_put map $inst $x $y
      incr index
    }
  }
}

# Create spare tie cells alone, outputs open
proc spare_ties {map_name name x y count} {
  upvar 1 $map_name map
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set index 0} {$index < 2 * $count} {incr index} {
    set master [expr {$index % 2 ? $::settings(spare_tie_low) : $::settings(spare_tie_high)}]
    spare_put map [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$index] $x $y
  }
}

# Place each pair of tie cells side by side in one row, where the driving
# one stands, and fix both
proc tie_pairs {map_name pairs} {
  upvar 1 $map_name map
  set block [ord::get_db_block]
  foreach pair $pairs {
    lassign $pair first_name second_name
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    if {$first eq "NULL" || $second eq "NULL"} {
      error "spares: tie pair $first_name and $second_name not in the design"
    }
    # Leave the open partner's output on no net, since synthesis writes it
    # a net of its own with no load
    set driver {}
    foreach inst [list $first $second] {
      set output [$inst findITerm [tie_output $inst]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set driver $inst
      } else {
        $output disconnect
        odb::dbNet_destroy $net
      }
    }
    if {$driver eq ""} {
      error "spares: neither $first_name nor $second_name drives a load"
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Free the pair's own sites first
    foreach inst [list $first $second] {
      set inst_box [$inst getBBox]
      dict for {index spans} [dict get $map taken] {
        set kept {}
        foreach span $spans {
          lassign [lindex [dict get $map rows] $index] row_y0 row_y1
          if {!($row_y0 < [$inst_box yMax] && $row_y1 > [$inst_box yMin]) || [lindex $span 0] != [$inst_box xMin]} {
            lappend kept $span
          }
        }
        dict set map taken $index $kept
      }
    }

    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set slot [spare_free_slot map $x $y $width]
    if {$slot eq ""} {
      error "spares: no free sites for the pair $first_name"
    }
    lassign $slot index left
    lassign [lindex [dict get $map rows] $index] row_y0 row_y1 row_x0 row_x1 site orient
    foreach inst [list $first $second] {
      $inst setOrient $orient
      $inst setLocation $left $row_y0
      $inst setPlacementStatus FIRM
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    dict set map taken $index [linsert [dict get $map taken $index] end [list [expr {$left - $width}] $left]]
  }
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "spares: [$inst getName] has no output"
}

# Keep one M2 track free above each open output of the given cells, so that
# a later metal change can reach the pin with a V1 via
proc keep_open_outputs_free {insts} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set tracks [[$block findTrackGrid $m2] getGridY]
  set width [$m2 getWidth]
  set extension [expr {$width + [$m2 getSpacing]}]
  set kept 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set track {}
      foreach y $tracks {
        if {$y >= [$box yMin] && $y <= [$box yMax] && ($track eq "" || abs($y - $middle) < abs($track - $middle))} {
          set track $y
        }
      }
      if {$track eq ""} {
        error "spares: no M2 track over [$inst getName]/[[$iterm getMTerm] getName]"
      }
      odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $extension}] [expr {$track - $width / 2}] \
        [expr {[$box xMax] + $extension}] [expr {$track + $width / 2}]
      incr kept
    }
  }
  return $kept
}

# Report the islands, the count by cell kind and the largest distance from a
# point of the rows, within a box, to the nearest spare
proc report_spares {path {box {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set kinds [dict create]
  set islands [dict create]
  set centres {}
  set spare_area 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    dict incr islands $island
    set inst_box [$inst getBBox]
    lappend centres [list [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}] [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]]
    set spare_area [expr {$spare_area + double([$inst_box dx]) * [$inst_box dy]}]
  }

  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set inst_box [$inst getBBox]
      lappend blocked [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    }
  }
  set worst 0
  set worst_point {}
  set step $units
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x $step} {
      if {$box ne ""} {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 * $units || $x > $x1 * $units || $y < $y0 * $units || $y > $y1 * $units} {
          continue
        }
      }
      set covered 0
      foreach macro $blocked {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set nearest {}
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }

  set report [open $path w]
  puts $report "spares: [llength $centres] cells in [dict size $islands] islands, [format %.2f [expr {$spare_area / $units / $units}]] um2"
  dict for {master count} $kinds {
    puts $report [format "kind %-24s %4d" $master $count]
  }
  dict for {island count} $islands {
    puts $report [format "island %-8s %4d cells" $island $count]
  }
  if {$worst_point ne ""} {
    puts $report [format "largest distance to a spare %.2f um, at %.2f %.2f" [expr {$worst / $units}] \
      [expr {[lindex $worst_point 0] / double($units)}] [expr {[lindex $worst_point 1] / double($units)}]]
  }
  close $report
  puts [exec cat $path]
}

# Instances whose names match a pattern
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
