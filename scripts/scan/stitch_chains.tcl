# Scan chain stitching by location

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a band in columns, up and down in turn, from west to east
proc serpentine {flops band_height} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set points {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set x_min [lindex $points 0 1]
  set x_max [lindex $points end 1]
  set span [expr {max(1, $x_max - $x_min)}]

  # Choose columns that balance vertical runs against sideways steps
  set column_width [expr {max(1.0, sqrt(3.0 * $band_height * $span / $count))}]
  set columns [dict create]
  foreach point $points {
    set column [expr {int(([lindex $point 1] - $x_min) / $column_width)}]
    dict lappend columns $column $point
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach point $members {
      lappend order [lindex $point 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Split the flops into bands of equal count from south to north
proc scan_bands {flops band_count} {
  set points {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set total [llength $points]
  set bands {}
  set start 0
  for {set band 0} {$band < $band_count} {incr band} {
    set end [expr {($band + 1) * $total / $band_count}]
    set members {}
    foreach point [lrange $points $start [expr {$end - 1}]] {
      lappend members [lindex $point 0]
    }
    set low [lindex $points $start 2]
    set high [lindex $points [expr {$end - 1}] 2]
    lappend bands [list $members [expr {$high - $low}]]
    set start $end
  }
  return $bands
}

# Remove cells left driving nothing once a port was taken off their net
proc remove_unloaded_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_driver $input
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tell whether a flop drives a port, directly or through buffers
proc drives_port {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Thread one segment from its input port through the flops to its output port
proc stitch_segment {in_port out_port flops} {
  set block [ord::get_db_block]

  # End on the nearest flop that drives no port, so that no net carries two ports
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![drives_port [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every flop of $in_port drives a port"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set previous [port_net $in_port]
  set length 0
  set last_point ""
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
    set point [instance_center $inst]
    if {$last_point ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }

  set out_bterm [$block findBTerm $out_port]
  if {$out_bterm eq "NULL"} {
    error "scan: no port $out_port"
  }
  set tied [$out_bterm getNet]
  if {$tied ne "NULL"} {
    $out_bterm disconnect
    remove_unloaded_driver $tied
  }
  $out_bterm connect $previous
  set microns [expr {$length / double([$block getDbUnitsPerMicron])}]
  puts [format "scan: %-14s -> %-14s %5d flops, %7.1f um between flops" $in_port $out_port [llength $flops] $microns]
}
