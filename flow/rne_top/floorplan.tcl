# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts scan swap_flops.tcl]

read_lefs
read_libraries
read_verilog [layout_path LAYOUT_NETLIST build/synth/rne_top/synth.v]
link_design $settings(top_module)
read_constraints
set_library_limits

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / $units}]
set row_height [expr {[$site getHeight] / $units}]

proc microns {value} {
  return [expr {[$value] / $::units}]
}

proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the tiles by master, with their row and column from the array indices
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(tile_master)} {
    continue
  }
  if {![regexp {g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]} [plain_name $inst] -> row column]} {
    error "floorplan: tile [$inst getName] has no row and column"
  }
  lappend tiles [list $inst $row $column]
}
set columns [expr {[llength $tiles] / 2}]
if {$columns == 0 || [llength $tiles] != 2 * $columns} {
  error "floorplan: [llength $tiles] tiles do not make two rows"
}
set tile_master [$db findMaster $settings(tile_master)]
set tile_width [expr {[$tile_master getWidth] / $units}]
set tile_height [expr {[$tile_master getHeight] / $units}]

# Find the SRAMs in their column order
set memories {}
foreach pattern $settings(memory_column) {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $settings(memory_masters) [[$inst getMaster] getName]] >= 0 && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $pattern"
  }
  lappend memories [lindex $found 0]
}

# Sum the cell area with every flop at its scan twin's area, and the SRAMs'
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master getName] eq $settings(tile_master)} {
    continue
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Stack two rows of tiles over the 10 um channel
set margin_y [snap_up $settings(die_margin_y) $row_height]
proc die_height_for {tile_height} {
  return [snap_up [expr {2 * $::margin_y + 2 * $tile_height + $::settings(row_channel)}] $::row_height]
}
set die_height [die_height_for $tile_height]

# Size the strip for the utilization target, cells and SRAMs over its area,
# unless the outline is held at a released width
if {[info exists settings(strip_width)]} {
  set strip_width [expr {round($settings(strip_width) / $site_width) * $site_width}]
} else {
  set strip_width [expr {($cell_area + $memory_area) * 100.0 / ($settings(utilization) * $die_height)}]
  set strip_width [expr {round(max($strip_width, $settings(strip_min_width)) / $site_width) * $site_width}]
}
set strip_utilization [expr {100.0 * ($cell_area + $memory_area) / ($strip_width * $die_height)}]
set array_x [snap_up [expr {$strip_width + $settings(strip_channel)}] $settings(macro_grid)]
set column_pitch [snap_up [expr {$tile_width + $settings(column_channel)}] $settings(macro_grid)]
set die_width [snap_up [expr {$array_x + $columns * $column_pitch - ($column_pitch - $tile_width) + $settings(east_margin)}] $site_width]

puts [format "floorplan: %d tiles in %d columns, %.1f um2 of cells with scan flops, %.1f um2 of SRAMs" \
  [llength $tiles] $columns $cell_area $memory_area]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), strip %.3f um wide at %.2f %%" \
  $die_width $die_height [expr {$die_width * $die_height}] $strip_width $strip_utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $settings(core_margin_x) 0 $die_width $die_height]
source [file join $::platform_dir openRoad make_tracks.tcl]
set_wire_values

# Read the M4 tracks, which the pins of the tiles and the SRAMs must meet
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch

# Stack the SRAMs along the west edge with their pins turned east. An SRAM's
# origin goes from a row up onto the step that puts its M4 pins on the top's
# M4 tracks, since the router reaches no pin between tracks. Positions here
# are in database units.
proc pin_track_offset {master layer_name} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
          return [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
  error "floorplan: [$master getName] has no signal pin on $layer_name"
}

proc memory_origin {master row} {
  global track_origin track_pitch
  set base [expr {$row * [$::site getHeight]}]
  set pin_y [pin_track_offset $master M4]
  return [expr {$base + (($track_origin - $pin_y - $base) % $track_pitch + $track_pitch) % $track_pitch}]
}

proc memory_origin_above {master y} {
  set row [expr {int(floor(double($y) / [$::site getHeight]))}]
  set origin [memory_origin $master $row]
  if {$origin < $y} {
    set origin [memory_origin $master [expr {$row + 1}]]
  }
  return $origin
}

proc memory_origin_below {master y} {
  set row [expr {int(floor(double($y) / [$::site getHeight]))}]
  set origin [memory_origin $master $row]
  if {$origin > $y} {
    set origin [memory_origin $master [expr {$row - 1}]]
  }
  return $origin
}

# Pack the column from the south edge with every gap at its minimum, the two
# die edges included, to find the die height that it needs
set die_units [expr {round($die_height * $units)}]
set min_gap [expr {round($settings(memory_min_gap) * $units)}]
set packed 0
set memory_units 0
foreach inst $memories {
  set master [$inst getMaster]
  set packed [expr {[memory_origin_above $master [expr {$packed + $min_gap}]] + [$master getHeight]}]
  set memory_units [expr {$memory_units + [$master getHeight]}]
}
set column_needs [expr {$packed + $min_gap}]
if {$column_needs > $die_units} {
  set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-9))}]
  while {round([die_height_for [expr {$tile_rows * $row_height}]] * $units) < $column_needs} {
    incr tile_rows
  }
  error [format "floorplan: the SRAM column with gaps of at least %.3f um needs a die %.3f um high, and a tile %.3f um high gives %.3f um; the smallest tile that fits is %.3f um high (%d rows)" \
    $settings(memory_min_gap) [expr {$column_needs / $units}] $tile_height $die_height [expr {$tile_rows * $row_height}] $tile_rows]
}

# Give each gap an even share of the slack that is left, on the nearest step
# that keeps the minimum, then lower the column where it runs into the north
# edge's gap
set rest $memory_units
set gaps_left [expr {[llength $memories] + 1}]
set floor 0
set origins {}
foreach inst $memories {
  set master [$inst getMaster]
  set target [expr {$floor + ($die_units - $floor - $rest) / double($gaps_left)}]
  set below [memory_origin_below $master $target]
  set above [memory_origin_above $master $target]
  set origin [expr {$target - $below <= $above - $target ? $below : $above}]
  set origin [expr {max($origin, [memory_origin_above $master [expr {$floor + $min_gap}]])}]
  lappend origins $origin
  set floor [expr {$origin + [$master getHeight]}]
  set rest [expr {$rest - [$master getHeight]}]
  incr gaps_left -1
}
set ceiling [expr {$die_units - $min_gap}]
for {set index [expr {[llength $memories] - 1}]} {$index >= 0} {incr index -1} {
  set master [[lindex $memories $index] getMaster]
  set origin [expr {min([lindex $origins $index], [memory_origin_below $master [expr {$ceiling - [$master getHeight]}]])}]
  lset origins $index $origin
  set ceiling [expr {$origin - $min_gap}]
}
set gaps {}
set floor 0
foreach inst $memories origin $origins {
  lappend gaps [format %.3f [expr {($origin - $floor) / $units}]]
  set floor [expr {$origin + [[$inst getMaster] getHeight]}]
}
lappend gaps [format %.3f [expr {($die_units - $floor) / $units}]]
puts [format "floorplan: SRAM column of %.3f um, gaps from south to north %s um, at least %.3f um" \
  [expr {$memory_units / $units}] [join $gaps {, }] $settings(memory_min_gap)]

set outline [open [file join $::build_dir outline.txt] w]
puts $outline [format "die_width_um %.3f\ndie_height_um %.3f\nstrip_width_um %.3f\ncell_area_um2 %.1f\nmemory_area_um2 %.1f\nstrip_utilization_pct %.2f\ntiles %d\nmemory_gap_min_um %.3f" \
  $die_width $die_height $strip_width $cell_area $memory_area $strip_utilization [llength $tiles] [tcl::mathfunc::min {*}$gaps]]
close $outline

# Place the tiles: the south row in R0, the north row mirrored so that both
# rows' clock pins face the channel. Each origin is moved up onto the step
# that puts the tile's pins on the top's tracks of the pin layer.
set height_units [$tile_master getHeight]
proc on_track_origin {y orientation} {
  global track_origin track_pitch height_units units
  set origin [expr {round($y * $units)}]
  if {$orientation eq "R0"} {
    set wanted 0
  } else {
    set wanted [expr {(2 * $track_origin - $height_units) % $track_pitch}]
  }
  set offset [expr {(($wanted - $origin) % $track_pitch + $track_pitch) % $track_pitch}]
  return [expr {($origin + $offset) / $units}]
}
set south_y [on_track_origin $margin_y R0]
set north_y [on_track_origin [expr {$margin_y + $tile_height + $settings(row_channel)}] MX]
foreach tile $tiles {
  lassign $tile inst row column
  set x [expr {$array_x + $column * $column_pitch}]
  if {$row == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Place the SRAMs of the column
foreach inst $memories origin $origins {
  place_macro -macro_name [$inst getName] -location [list $settings(core_margin_x) [expr {$origin / $units}]] \
    -orientation $settings(memory_orientation) -exact
  $inst setPlacementStatus FIRM
}

# Keep rows in the strip, the channel between the tile rows and the east
# margin alone, so that the channels beside the tiles get no cells, not even taps
set channel_low [expr {$south_y + $tile_height}]
set channel_high $north_y
set array_end [expr {$die_width - $settings(east_margin)}]
set row_index 0
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / $units}]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set spans [list [list $settings(core_margin_x) $strip_width] [list $array_end $die_width]]
  if {$y >= $channel_low && $y + $row_height <= $channel_high} {
    lappend spans [list $array_x $array_end]
  }
  foreach span $spans {
    lassign $span low high
    set first [expr {int(ceil($low / $site_width - 1e-9))}]
    set count [expr {int(floor($high / $site_width + 1e-9)) - $first}]
    odb::dbRow_create $block row_$row_index $site [expr {round($first * $site_width * $units)}] \
      [expr {round($y * $units)}] $orientation HORIZONTAL $count [$site getWidth]
    incr row_index
  }
}

# Leave the channel between the rows to the clock and scan enable buffers of
# the array: an exclusive fence keeps every other cell out, and the trees'
# buffers join its group
set channel [odb::dbRegion_create $block array_channel]
$channel setRegionType EXCLUSIVE
odb::dbBox_create $channel {*}[lmap value [list $array_x $channel_low $array_end $channel_high] {expr {round($value * $units)}}]
odb::dbGroup_create $channel array_channel

# Put the pins on the west edge, each group together
set groups {}
foreach group $settings(pin_groups) {
  set names {}
  foreach pattern $group {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lappend groups $names
}
set step [expr {$die_height / [llength $groups]}]
set index 0
foreach names $groups {
  set low [expr {$index * $step + 2.0}]
  set high [expr {($index + 1) * $step - 2.0}]
  set_io_pin_constraint -pin_names $names -region left:[format %.3f $low]-[format %.3f $high]
  set_io_pin_constraint -pin_names $names -group -order
  incr index
}
place_pins -hor_layers $settings(pin_layer) -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Place taps and end caps in the rows around the macros
tapcell -distance $settings(tap_distance) \
  -tapcell_master $settings(tap_cell) -endcap_master $settings(tap_cell) \
  -halo_width_x $settings(memory_halo) -halo_width_y $settings(memory_halo)

# Swap the flops for scan flops, the reset synchronizers kept
swap_scan_flops scan_en $settings(scan_exclude)

save_stage floorplan 0
