# Tile floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts scan swap_flops.tcl]

read_lefs
read_libraries
read_verilog [layout_path LAYOUT_NETLIST build/synth/rne_tile/synth.v]
link_design $settings(top_module)
read_constraints
set_library_limits

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# Sum the cell area with every flop at its scan twin's area
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master $master]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

# Size the die twice as tall as wide, the core at the target utilization.
# The die width w solves (w - 2 margin_x) (aspect w - 2 margin_y) = core area.
set core_target [expr {$cell_area * 100.0 / $settings(utilization)}]
set margin_x $settings(core_margin_x)
set margin_y $settings(core_margin_y)
set aspect $settings(aspect)
set a $aspect
set b [expr {-2.0 * ($margin_y + $aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {round(($die_width - 2 * $margin_x) / $site_width)}]
set rows [expr {round(($aspect * $die_width - 2 * $margin_y) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]

puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" [llength [$block getInsts]] $flop_count $cell_area]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), core %d rows of %d sites, utilization %.2f %%" \
  $die_width $die_height [expr {$die_width * $die_height}] $rows $sites $utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [file join $::platform_dir openRoad make_tracks.tcl]
set_wire_values

set outline [open [file join $::build_dir outline.txt] w]
puts $outline [format "die_width_um %.3f\ndie_height_um %.3f\ncore_rows %d\ncore_sites %d\ncell_area_um2 %.1f\nflops %d\nutilization_pct %.2f" \
  $die_width $die_height $rows $sites $cell_area $flop_count $utilization]
close $outline

# Pair each west pin with its east partner, by port name
proc chain_pairs {block west_prefix east_prefix} {
  set pairs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $west_prefix $name] != 0} {
      continue
    }
    set partner $east_prefix[string range $name [string length $west_prefix] end]
    if {[$block findBTerm $partner] eq "NULL"} {
      error "floorplan: $name has no partner $partner"
    }
    lappend pairs [list $name $partner]
  }
  return $pairs
}

# Sort key: bus name, then bit number
proc bus_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return [format "%s %05d" $name 0]
}

# Collect the chain pins: buses in group order, scan pins by band
set bus_pairs {}
foreach entry $settings(pin_pairs) {
  lassign $entry west east rank
  foreach pair [chain_pairs $block $west $east] {
    lappend bus_pairs [list $rank [bus_key [lindex $pair 0]] {*}$pair]
  }
}
set bus_pairs [lsort -integer -index 0 [lsort -index 1 $bus_pairs]]

set scan_pairs {}
set pair_index 0
foreach entry $settings(scan_pairs) {
  lassign $entry west east direction
  foreach pair [chain_pairs $block $west $east] {
    regexp {\[([0-9]+)\]$} [lindex $pair 0] -> bit
    lappend scan_pairs [list [expr {[llength $settings(scan_pairs)] * $bit + $pair_index}] {*}$pair]
  }
  incr pair_index
}
set scan_pairs [lsort -integer -index 0 $scan_pairs]

# Every signal port but the north pins must be a chain pin
set placed [dict create]
foreach pair [concat $bus_pairs $scan_pairs] {
  dict set placed [lindex $pair end-1] 1
  dict set placed [lindex $pair end] 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $placed $name] && [lsearch -exact $settings(north_pins) $name] < 0} {
    error "floorplan: port $name has no edge"
  }
}

# Lay the pins on the tracks of the pin layer, the same track on both edges
set pin_layer [[ord::get_db_tech] findLayer $settings(pin_layer)]
set track_grid [$block findTrackGrid $pin_layer]
set track_pitch [expr {[lindex [$track_grid getGridPatternY 0] 2] / double($units)}]
set track_origin [expr {[lindex [$track_grid getGridPatternY 0] 0] / double($units)}]
set low [expr {$margin_y + $settings(edge_pin_margin)}]
set high [expr {$die_height - $margin_y - $settings(edge_pin_margin)}]
set first_track [expr {int(ceil(($low - $track_origin) / $track_pitch))}]
set last_track [expr {int(floor(($high - $track_origin) / $track_pitch))}]
set pin_count [expr {[llength $bus_pairs] + [llength $scan_pairs]}]
set step [expr {($last_track - $first_track) / ($pin_count - 1)}]
if {$step < 2} {
  error "floorplan: $pin_count pins do not fit on one edge"
}
set slots {}
for {set slot 0} {$slot < $pin_count} {incr slot} {
  lappend slots [expr {$first_track + $slot * $step}]
}

# Put each scan pair at the middle of its band of flops
set band_count [llength $scan_pairs]
set taken [dict create]
foreach pair $scan_pairs {
  set band [lindex $pair 0]
  set middle [expr {$margin_y + ($band + 0.5) * $core_height / $band_count}]
  set wanted [expr {round((($middle - $track_origin) / $track_pitch - $first_track) / $step)}]
  set wanted [expr {min(max($wanted, 0), $pin_count - 1)}]
  for {set distance 0} {$distance < $pin_count} {incr distance} {
    set slot [expr {$wanted + ($distance % 2 ? -1 : 1) * (($distance + 1) / 2)}]
    if {$slot >= 0 && $slot < $pin_count && ![dict exists $taken $slot]} {
      break
    }
  }
  dict set taken $slot [lrange $pair 1 2]
}
set next 0
foreach pair $bus_pairs {
  while {[dict exists $taken $next]} {
    incr next
  }
  dict set taken $next [lrange $pair 2 3]
}

set length $settings(pin_length)
set width [expr {[$pin_layer getWidth] / double($units)}]
dict for {slot pair} $taken {
  set y [expr {$track_origin + [lindex $slots $slot] * $track_pitch}]
  place_pin -pin_name [lindex $pair 0] -layer $settings(pin_layer) \
    -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
  place_pin -pin_name [lindex $pair 1] -layer $settings(pin_layer) \
    -location [list [expr {$die_width - $length / 2}] $y] -pin_size [list $length $width]
}
puts "floorplan: $pin_count chain pin pairs, one every $step tracks of $settings(pin_layer)"

# Put the clock and scan enable pins at the middle of the north edge
set north_layer [[ord::get_db_tech] findLayer $settings(north_pin_layer)]
set north_grid [$block findTrackGrid $north_layer]
lassign [$north_grid getGridPatternX 0] x_origin x_count x_pitch
set middle_track [expr {round(($die_width * $units / 2.0 - $x_origin) / $x_pitch)}]
set width [expr {[$north_layer getWidth] / double($units)}]
set offset 0
foreach name $settings(north_pins) {
  set x [expr {($x_origin + ($middle_track + $offset) * $x_pitch) / double($units)}]
  place_pin -pin_name $name -layer $settings(north_pin_layer) \
    -location [list $x [expr {$die_height - $length / 2}]] -pin_size [list $width $length]
  incr offset $settings(north_pin_gap_tracks)
}

# Place taps and end caps in every row
tapcell -distance $settings(tap_distance) \
  -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell)

# Swap the flops for scan flops
swap_scan_flops scan_en $settings(scan_exclude)

save_stage floorplan 0
