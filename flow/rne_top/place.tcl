# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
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

# Run scan enable along the channel between the rows: one buffer at each
# column drives that column's two tiles and the next column's buffer
set units [$block getDbUnitsPerMicron]
set channel [$block findRegion array_channel]
set channel_box [lindex [$channel getBoundaries] 0]
set channel_group [$block findGroup array_channel]
set buffer_master [[ord::get_db] findMaster $settings(scan_enable_buffer)]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set middle_y [expr {([$channel_box yMin] + [$channel_box yMax]) / 2}]
set middle_x [expr {([$channel_box xMin] + [$channel_box xMax]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && $middle_y < [$box yMax] && [$box xMin] <= $middle_x && $middle_x < [$box xMax]} {
    set channel_row $row
  }
}
set row_y [lindex [$channel_row getOrigin] 1]
set row_orient [$channel_row getOrient]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $settings(tile_master)} {
    dict lappend columns [lindex [$inst getLocation] 0] $inst
  }
}
set enable_net [[$block findBTerm scan_en] getNet]
set feed $enable_net
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set buffer [odb::dbInst_create $block $buffer_master scan_en_column_$index]
  set tile_width [[[lindex [dict get $columns $x] 0] getMaster] getWidth]
  set site_x [expr {(($x + $tile_width / 2) / [$site getWidth]) * [$site getWidth]}]
  $buffer setLocation $site_x $row_y
  $buffer setOrient $row_orient
  $buffer setPlacementStatus FIRM
  $channel_group addInst $buffer
  [$buffer findITerm A] connect $feed
  set column_net [odb::dbNet_create $block scan_en_column_$index]
  [$buffer findITerm Y] connect $column_net
  foreach tile [dict get $columns $x] {
    set pin [$tile findITerm scan_en]
    $pin disconnect
    $pin connect $column_net
  }
  set feed $column_net
  incr index
}
global_connect
set_dont_touch [get_cells scan_en_column_*]
set_dont_touch [get_nets scan_en_column_*]
puts "place: scan enable buffered at $index columns in the channel"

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

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
check_placed_design
