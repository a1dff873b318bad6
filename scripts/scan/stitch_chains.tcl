# Scan chain stitching by location

source [file join [file dirname [info script]] swap_flops.tcl]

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

# Order flops along a band in columns across it, up and down in turn. The
# axis is the band's long direction (x or y); the columns step along it.
proc serpentine {flops {axis x}} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set along [expr {$axis eq "x" ? 1 : 2}]
  set across [expr {$axis eq "x" ? 2 : 1}]
  set points {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set crosswise [lsort -integer -index $across $points]
  set band_width [expr {max(1, [lindex $crosswise end $across] - [lindex $crosswise 0 $across])}]
  set points [lsort -integer -index $along $points]
  set low [lindex $points 0 $along]
  set high [lindex $points end $along]
  set span [expr {max(1, $high - $low)}]

  # Choose columns that balance runs across the band against steps along it
  set column_width [expr {max(1.0, sqrt(3.0 * $band_width * $span / $count))}]
  set columns [dict create]
  foreach point $points {
    set column [expr {int(([lindex $point $along] - $low) / $column_width)}]
    dict lappend columns $column $point
  }
  set order {}
  set forward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index $across [dict get $columns $column]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach point $members {
      lappend order [lindex $point 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Split the flops into bands of equal count from south to north, or from
# west to east along x
proc scan_bands {flops band_count {axis y}} {
  set index [expr {$axis eq "y" ? 2 : 1}]
  set points {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index $index $points]
  set total [llength $points]
  set bands {}
  set start 0
  for {set band 0} {$band < $band_count} {incr band} {
    set end [expr {($band + 1) * $total / $band_count}]
    set members {}
    foreach point [lrange $points $start [expr {$end - 1}]] {
      lappend members [lindex $point 0]
    }
    lappend bands $members
    set start $end
  }
  return $bands
}

# Name the clock port that reaches a flop, through buffers and clock gates
proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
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
proc stitch_segment {in_port out_port flops {end_exclude {}}} {
  set block [ord::get_db_block]

  # End on the nearest flop that drives no port, so that no net carries two
  # ports, and on no first stage of a synchronizer
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $flops $index]
    if {![drives_port $candidate] && ![is_excluded [string map [list "\\" ""] [$candidate getName]] $end_exclude]} {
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
