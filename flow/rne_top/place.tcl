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

# Keep the memory test unit's flip-flops in a band just east of the SRAM
# inputs' selects, between the SRAM pins and the register logic. Its logic
# follows them.
set memory_edge 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $settings(memory_masters) [[$inst getMaster] getName]] >= 0} {
    set memory_edge [expr {max($memory_edge, [[$inst getBBox] xMax])}]
  }
}
set band_low [expr {$memory_edge + round(($settings(memory_halo) + $settings(memory_select_column)) * $units)}]
set band_high [expr {$band_low + round($settings(memory_test_band) * $units)}]
set band [odb::dbRegion_create $block memory_test_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band $band_low 0 $band_high [[$block getDieArea] yMax]
set band_group [odb::dbGroup_create $band memory_test_band]
set band_cells 0
foreach inst [$block getInsts] {
  if {[string match $settings(memory_test_cells) [$inst getName]]} {
    $band_group addInst $inst
    incr band_cells
  }
}
puts "place: $band_cells cells of the memory test unit in the band beside the SRAM pins"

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

# Put each SRAM input's select beside its pin, where legalizing keeps it on
# the path. Only a single-load combinational driver moves.
set selects {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $settings(memory_masters) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set edge [expr {[[$inst getBBox] xMax] + round($settings(memory_halo) * $units)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isBlock] || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set box [$iterm getBBox]
    set select [$driver getInst]
    $select setLocation $edge [expr {([$box yMin] + [$box yMax] - [[$select getMaster] getHeight]) / 2}]
    lappend selects $select
  }
}
puts "place: [llength $selects] SRAM input selects beside their pins"

# Put a buffer on every port that switches, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Keep a buffer on each reset port through the later repairs. The resets
# drive only the synchronizers' asynchronous pins and the bypass, which
# buffer_ports can pass over, and a slew buffer that repair_design put there
# instead was removed again at the clock tree stage.
foreach port {rst_n reg_rst_n} {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set buffer [$first getName]
  } else {
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $settings(reset_buffer) -load_pins $loads -buffer_name ${port}_buffer -net_name ${port}_buffered
    set buffer ${port}_buffer
    puts "place: $port buffered"
  }
  set_dont_touch [get_cells $buffer]
  puts "place: $port kept behind $buffer"
}

# Legalize. The selects stay put while the rest is improved, since shorter
# wires alone would draw them back towards their inputs.
detailed_placement
foreach select $selects {
  $select setPlacementStatus FIRM
}
improve_placement
foreach select $selects {
  $select setPlacementStatus PLACED
}
check_placement -verbose

# Put each mask revision tie cell beside its partner, and fix both
source [file join $::repo_dir flow lib spares.tcl]
set site_map [spare_site_map]
set revision_pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match $settings(revision_cells) [$inst getName]] && [regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict lappend revision_pairs $bit [$inst getName]
  }
}
if {[dict size $revision_pairs] != 8 || [llength [concat {*}[dict values $revision_pairs]]] != 16} {
  error "spares: expected 8 mask revision tie pairs, found [dict size $revision_pairs] bits"
}
tie_pairs site_map [dict values $revision_pairs]

# Find the output registers of each LLR through the port buffers
proc output_register {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "spares: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "spares: [$inst getName] between [$net getName] and its register has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "spares: no register within six cells of [$net getName]"
}

set output_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[[0-9]+\]$} [$bterm getName] -> base] && $base eq $settings(spare_output_port)} {
    incr output_bits
  }
}
if {$output_bits == 0 || $output_bits % $settings(spare_output_group) != 0} {
  error "spares: $output_bits bits of $settings(spare_output_port) do not make whole groups"
}
for {set group 0} {$group < $output_bits / $settings(spare_output_group)} {incr group} {
  set xs {}
  set ys {}
  for {set bit 0} {$bit < $settings(spare_output_group)} {incr bit} {
    set port [$block findBTerm $settings(spare_output_port)\[[expr {$group * $settings(spare_output_group) + $bit}]\]]
    set register [output_register [$port getNet]]
    set box [$register getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  spare_island site_map llr[format %02d $group] $x $y $settings(spare_output_recipe)
}

# Islands up the strip's logic, between the SRAM selects and the strip edge
set strip_west [expr {$memory_edge + round(($settings(memory_halo) + $settings(memory_select_column) + $settings(memory_test_band)) * $units)}]
set strip_east [strip_east_edge]
set die [$block getDieArea]
for {set island 0} {$island < $settings(spare_strip_islands)} {incr island} {
  set x [expr {($strip_west + $strip_east) / 2}]
  set y [expr {round([$die yMin] + ($island + 0.5) * [$die dy] / double($settings(spare_strip_islands)))}]
  spare_island site_map s$island $x $y $settings(spare_strip_recipe)
}

# Spare tie cells beside the register block
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $settings(spare_register_cells) [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $xs] == 0} {
  error "spares: no cell of the register block"
}
spare_ties site_map reg [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $settings(spare_register_ties)

global_connect
set kept_cells [concat [get_cells spare_*] [get_cells $settings(revision_cells)]]
set_dont_touch $kept_cells
set_dont_touch [get_nets spare_*]
puts "spares: [keep_open_outputs_free [concat [insts_matching spare_*] [insts_matching $settings(revision_cells)]]] open outputs kept free on M2"
check_placement -verbose
report_spares [file join $::report_dir spares.rpt] [list 0 0 [expr {$strip_east / double($units)}] [expr {[$die yMax] / double($units)}]]

estimate_parasitics -placement
save_stage placed
check_placed_design
