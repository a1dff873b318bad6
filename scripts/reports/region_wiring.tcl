# Wiring of a region

read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set memories [split $::env(REGION_MEMORIES)]
lassign $::env(REGION_EDGE_UM) edge_inside edge_outside

# Take the box in um, the strip's west 40 um over the die height by default
if {[info exists ::env(REGION_BOX)] && $::env(REGION_BOX) ne ""} {
  lassign $::env(REGION_BOX) x0 y0 x1 y1
} else {
  lassign [list 0 0 40 [expr {[$die yMax] / $units}]] x0 y0 x1 y1
}
set boxes [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
lappend boxes [list region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
set region [lindex $boxes 1]

# Add a band along the pin edge of each SRAM in the box, from south to north
set pin_edges {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $memories [[$inst getMaster] getName]] < 0} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$bbox xMax] <= [lindex $region 1] || [$bbox xMin] >= [lindex $region 3]} {
    continue
  }
  if {[$inst getOrient] ni {MY R180}} {
    error "region wiring: [$inst getName] is [$inst getOrient], so its pins do not face east"
  }
  set name [regsub {\.u_ram\.u_macro$} [string map {\\ {}} [$inst getName]] {}]
  lappend pin_edges [list $name [expr {[$bbox xMax] - round($edge_inside * $units)}] [$bbox yMin] \
    [expr {[$bbox xMax] + round($edge_outside * $units)}] [$bbox yMax]]
}
if {[llength $pin_edges] == 0} {
  error "region wiring: no SRAM of $memories in the box"
}
set boxes [concat $boxes [lsort -integer -index 2 $pin_edges]]
set box_count [llength $boxes]
for {set index 2} {$index < $box_count} {incr index} {
  set band_of([lindex $boxes $index 0]) $index
}

# Clip a horizontal or vertical segment to a box and return the length inside
proc clipped_length {box xa ya xb yb} {
  lassign $box name bx0 by0 bx1 by1
  if {$ya == $yb} {
    if {$ya < $by0 || $ya > $by1} {
      return 0
    }
    return [expr {max(0, min(max($xa, $xb), $bx1) - max(min($xa, $xb), $bx0))}]
  }
  if {$xa < $bx0 || $xa > $bx1} {
    return 0
  }
  return [expr {max(0, min(max($ya, $yb), $by1) - max(min($ya, $yb), $by0))}]
}

proc inside {box x y} {
  lassign $box name bx0 by0 bx1 by1
  return [expr {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1}]
}

# Walk every routed signal and clock net
puts "region wiring: reading the wires of [llength [$block getNets]] nets in [file tail $::env(REGION_ODB)]"
set decoder [odb::dbWireDecoder]
set routed_nets 0
set net_records {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }

  # Collect pin centres
  set pins {}
  set on_memory [lrepeat $box_count 0]
  foreach iterm [$net getITerms] {
    set owner [regsub {\.u_ram\.u_macro$} [string map {\\ {}} [[$iterm getInst] getName]] {}]
    if {[info exists band_of($owner)]} {
      lset on_memory $band_of($owner) 1
    }
    set location [$iterm getAvgXY]
    if {[lindex $location 0]} {
      lappend pins [lrange $location 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin_box [$bterm getBBox]
    if {[$pin_box xMax] > [$pin_box xMin]} {
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set touched [lrepeat $box_count 0]
  set has_pin [lrepeat $box_count 0]
  for {set index 0} {$index < $box_count} {incr index} {
    foreach pin $pins {
      if {[inside [lindex $boxes $index] {*}$pin]} {
        lset has_pin $index 1
        lset touched $index 1
        break
      }
    }
  }

  # Decode the wire into segments and vias
  set wire [$net getWire]
  set length 0
  set via_total 0
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    set previous {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $opcode \
        $::odb::dbWireDecoder_PATH - \
        $::odb::dbWireDecoder_JUNCTION - \
        $::odb::dbWireDecoder_SHORT - \
        $::odb::dbWireDecoder_VWIRE {
          set previous {}
        } \
        $::odb::dbWireDecoder_POINT - \
        $::odb::dbWireDecoder_POINT_EXT {
          if {$opcode == $::odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
          } else {
            set point [lrange [$decoder getPoint_ext] 0 1]
          }
          if {$previous ne {}} {
            lassign $previous xa ya
            lassign $point xb yb
            set layer [[$decoder getLayer] getName]
            set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
            for {set index 0} {$index < $box_count} {incr index} {
              set part [clipped_length [lindex $boxes $index] $xa $ya $xb $yb]
              if {$part > 0} {
                lset touched $index 1
                set key $index,$layer
                if {![info exists wire_length($key)]} {
                  set wire_length($key) 0
                }
                set wire_length($key) [expr {$wire_length($key) + $part}]
              }
            }
          }
          set previous $point
        } \
        $::odb::dbWireDecoder_VIA - \
        $::odb::dbWireDecoder_TECH_VIA {
          if {$opcode == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
          } else {
            set via [$decoder getTechVia]
          }
          set cut [[[$via getBottomLayer] getUpperLayer] getName]
          incr via_total
          for {set index 0} {$index < $box_count} {incr index} {
            if {[inside [lindex $boxes $index] {*}$previous]} {
              lset touched $index 1
              incr via_count($index,$cut)
            }
          }
        }
    }
  }
  lappend net_records [list [string map {\\ {}} [$net getName]] [llength $pins] $hpwl $length $via_total $touched $has_pin $on_memory]
}
if {$routed_nets == 0} {
  error "region wiring: [file tail $::env(REGION_ODB)] holds no routed wire"
}
puts "region wiring: $routed_nets routed nets"

# Sum the nets of each box
set min_hpwl [expr {$::env(REGION_MIN_HPWL_UM) * $units}]
set short_pins 3
set detour_ratio 1.5
for {set index 0} {$index < $box_count} {incr index} {
  set pin_nets($index) 0
  set crossing($index) 0
  set routed_sum($index) 0
  set hpwl_sum($index) 0
  set ratio_sum($index) 0.0
  set ratio_nets($index) 0
  set short_nets($index) 0
  set short_routed($index) 0
  set short_hpwl($index) 0
  set short_detours($index) 0
}
foreach record $net_records {
  lassign $record name pin_count hpwl length via_total touched has_pin on_memory
  for {set index 0} {$index < $box_count} {incr index} {
    if {![lindex $touched $index]} {
      continue
    }
    incr crossing($index)
    incr pin_nets($index) [lindex $has_pin $index]
    if {$hpwl >= $min_hpwl && $length > 0} {
      incr ratio_nets($index)
      incr routed_sum($index) $length
      incr hpwl_sum($index) $hpwl
      set ratio [expr {double($length) / $hpwl}]
      set ratio_sum($index) [expr {$ratio_sum($index) + $ratio}]
      if {$pin_count <= $short_pins} {
        incr short_nets($index)
        incr short_routed($index) $length
        incr short_hpwl($index) $hpwl
        if {$ratio > $detour_ratio} {
          incr short_detours($index)
        }
      }
    }
  }
}

# Write the tables
set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers [$layer getName]
  }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getRoutingLevel] >= 1 && [$below getRoutingLevel] <= 6} {
      lappend cuts [$layer getName]
    }
  }
}
set out [open $::env(REGION_REPORT) w]
puts $out "database [file normalize $::env(REGION_ODB)]"
puts $out [format "region %.3f %.3f %.3f %.3f um, pin edge bands %s um inside and %s um east of each SRAM" \
  $x0 $y0 $x1 $y1 $edge_inside $edge_outside]
puts $out "signal and clock nets, detour ratios over nets with pins $::env(REGION_MIN_HPWL_UM) um or more apart"
puts $out ""
puts $out [format "%-22s %-31s %10s %s %9s %s" box "x0 y0 x1 y1 (um)" "wire_um" [join [lmap layer $layers {format %8s $layer}] " "] "vias" \
  [join [lmap cut $cuts {format %6s $cut}] " "]]
for {set index 0} {$index < $box_count} {incr index} {
  lassign [lindex $boxes $index] name bx0 by0 bx1 by1
  set total 0
  set row {}
  foreach layer $layers {
    set value [expr {[info exists wire_length($index,$layer)] ? $wire_length($index,$layer) / $units : 0.0}]
    set total [expr {$total + $value}]
    lappend row [format %8.1f $value]
  }
  set vias 0
  set via_row {}
  foreach cut $cuts {
    set value [expr {[info exists via_count($index,$cut)] ? $via_count($index,$cut) : 0}]
    incr vias $value
    lappend via_row [format %6d $value]
  }
  puts $out [format "%-22s %-31s %10.1f %s %9d %s" $name \
    [format "%.2f %.2f %.2f %.2f" [expr {$bx0 / $units}] [expr {$by0 / $units}] [expr {$bx1 / $units}] [expr {$by1 / $units}]] \
    $total [join $row " "] $vias [join $via_row " "]]
}
puts $out ""
puts $out "ratio: routed over half-perimeter summed over the nets; short: nets of $short_pins pins or fewer, for which the"
puts $out "half-perimeter is the shortest route; detours: short nets over $detour_ratio times it"
puts $out [format "%-22s %8s %6s %8s %11s %11s %6s %6s %6s %6s %7s" box pin_nets nets measured routed_um hpwl_um ratio mean short ratio detours]
for {set index 0} {$index < $box_count} {incr index} {
  set count $ratio_nets($index)
  puts $out [format "%-22s %8d %6d %8d %11.1f %11.1f %6.3f %6.3f %6d %6.3f %7d" [lindex $boxes $index 0] $pin_nets($index) \
    $crossing($index) $count [expr {$routed_sum($index) / $units}] [expr {$hpwl_sum($index) / $units}] \
    [expr {$hpwl_sum($index) > 0 ? double($routed_sum($index)) / $hpwl_sum($index) : 0}] \
    [expr {$count > 0 ? $ratio_sum($index) / $count : 0}] $short_nets($index) \
    [expr {$short_hpwl($index) > 0 ? double($short_routed($index)) / $short_hpwl($index) : 0}] $short_detours($index)]
}

# Sum the nets on each SRAM's pins
puts $out ""
puts $out [format "%-22s %6s %11s %11s %6s %6s %6s %7s" "nets on the SRAM pins" nets routed_um hpwl_um ratio short ratio detours]
for {set index 2} {$index < $box_count} {incr index} {
  lassign {0 0 0 0 0 0} nets routed hpwl short direct_routed direct_hpwl
  set detours 0
  foreach record $net_records {
    lassign $record name pin_count net_hpwl length via_total touched has_pin on_memory
    if {![lindex $on_memory $index] || $net_hpwl < $min_hpwl || $length == 0} {
      continue
    }
    incr nets
    incr routed $length
    incr hpwl $net_hpwl
    if {$pin_count <= $short_pins} {
      incr short
      incr direct_routed $length
      incr direct_hpwl $net_hpwl
      if {$length > $detour_ratio * $net_hpwl} {
        incr detours
      }
    }
  }
  puts $out [format "%-22s %6d %11.1f %11.1f %6.3f %6d %6.3f %7d" [lindex $boxes $index 0] $nets [expr {$routed / $units}] \
    [expr {$hpwl / $units}] [expr {$hpwl > 0 ? double($routed) / $hpwl : 0}] $short \
    [expr {$direct_hpwl > 0 ? double($direct_routed) / $direct_hpwl : 0}] $detours]
}

# List the worst detours of short nets in the region, with the pin edges each one meets
set worst {}
foreach record $net_records {
  lassign $record name pin_count hpwl length via_total touched has_pin on_memory
  if {[lindex $touched 1] && $pin_count <= $short_pins && $hpwl >= $min_hpwl && $length > 0} {
    lappend worst [list [expr {double($length) / $hpwl}] {*}$record]
  }
}
puts $out ""
puts $out [format "%-52s %5s %9s %9s %7s %5s  %s" "worst detours of short nets in the region" pins hpwl_um routed_um ratio vias "pin edges"]
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$::env(REGION_WORST) - 1}]] {
  lassign $entry ratio name pin_count hpwl length via_total touched has_pin on_memory
  set edges {}
  for {set index 2} {$index < $box_count} {incr index} {
    if {[lindex $touched $index]} {
      lappend edges [lindex $boxes $index 0]
    }
  }
  puts $out [format "%-52s %5d %9.1f %9.1f %7.2f %5d  %s" $name $pin_count [expr {$hpwl / $units}] \
    [expr {$length / $units}] $ratio $via_total [join $edges ", "]]
}
close $out
puts "region wiring: [file tail $::env(REGION_REPORT)] written"
