# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
load_stage pdn

# Keep the hops between tiles as plain wires, so that they run straight
# across their channels
set block [ord::get_db_block]
set hops {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne $settings(tile_master)} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    lappend hops [$net getName]
  }
}
set_dont_touch [get_nets $hops]
puts "place: [llength $hops] hop nets between tiles kept as plain wires"

# Run scan enable along the channel between the rows as a tree of the same
# shape as the array clock's, on the rows below the middle, with a leaf at
# each column for its two tiles
set units [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]
lassign $settings(scan_enable_rows) row_offset row_step
set tree [build_channel_tree scan_en_array $enable_net [tile_columns $settings(tile_master) scan_en] {} \
  [expr {[strip_east_edge] - round($settings(array_trunk_margin) * $units)}] $row_offset $row_step \
  $settings(scan_enable_buffer) $settings(scan_enable_node_buffer) $settings(scan_enable_trunk_buffer) \
  $settings(scan_enable_trunk_step) {}]
foreach inst [dict get $tree cells] {
  $inst setPlacementStatus FIRM
}
global_connect
set_dont_touch [get_cells scan_en_array_*]
set_dont_touch [get_nets scan_en_array_*]

# Place once for the scan order
global_placement -density $settings(place_density)

# Stitch the top's own chains by clock, each clock's flops in bands up the strip
set by_clock [dict create]
foreach inst [scan_flops] {
  dict lappend by_clock [flop_clock_port $inst] $inst
}
foreach entry $settings(top_chains) {
  lassign $entry clock first count
  if {![dict exists $by_clock $clock]} {
    error "place: no scan flops on $clock"
  }
  set bands [scan_bands [dict get $by_clock $clock] $count y]
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [lindex $bands $chain]
    set bit [expr {$first + $chain}]
    stitch_segment scan_in\[$bit\] scan_out\[$bit\] [serpentine $flops y] $settings(scan_end_exclude)
  }
  dict unset by_clock $clock
}
if {[dict size $by_clock] > 0} {
  error "place: scan flops on no chain's clock: [dict keys $by_clock]"
}

# Place again with timing and routes in view
global_placement -timing_driven -routability_driven -density $settings(place_density)

# Put a buffer on every port that switches, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
check_placed_design
