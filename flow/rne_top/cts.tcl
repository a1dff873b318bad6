# Top clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
source [file join $::repo_dir scripts clock lockups.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
load_stage placed
unset_dont_use [get_lib_cells $settings(hold_cells)]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

proc is_chain_end {inst} {
  return [string match $::settings(chain_end_pattern) [plain_name $inst]]
}

# Take the tiles, the chain-end flops and the SRAMs off clk, so that the
# strip's tree is built for the strip's own registers alone. The SRAMs go
# back on that tree's leaves afterwards, because the tree builder would put
# them on a macro tree of their own that runs early.
set tile_pins {}
set chain_end_pins {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $settings(tile_master)} {
    lappend tile_pins $iterm
  } elseif {[lsearch -exact $settings(memory_masters) $master] >= 0} {
    lappend memory_pins $iterm
  } elseif {[is_chain_end $inst]} {
    lappend chain_end_pins $iterm
  }
}
foreach iterm [concat $tile_pins $chain_end_pins $memory_pins] {
  $iterm disconnect
}
puts "cts: [llength $tile_pins] tiles, [llength $chain_end_pins] chain-end flops and [llength $memory_pins] SRAMs taken off clk"

# Build the strip's trees, gated branches balanced against the rest
set_propagated_clock [all_clocks]
clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
  -max_skew $settings(cts_max_skew)
set strip_roots [$clock_net getITerms]

# Give each SRAM a clock buffer of its own beside its clock pin, driven
# from the tree a given number of levels above the nearest ungated leaf
# buffer of the strip's tree. Each level clocks the SRAM one buffer ahead of
# its registers, which pays for the SRAM's 50 ps of hold on every input
# with setup slack that the paths into it have to spare.
proc is_ungated_leaf {net} {
  set flop ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[is_ungated_leaf $net]} {
    lappend leaf_nets $net
  }
}
set memory_clock_cells {}
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set memory [$iterm getInst]
  set buffer [odb::dbInst_create $block [$best getMaster] clk_memory_[llength $memory_clock_cells]]
  set memory_box [$memory getBBox]
  $buffer setLocation [expr {[$memory_box xMax] + round($settings(memory_halo) * $units)}] $pin_y
  $buffer setPlacementStatus PLACED
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $settings(memory_clock_advance)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block [$buffer getName]_net]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_clock_cells $buffer
  puts [format "cts: %s clocked from %s, %d levels above the leaf %s, %.1f um away" [$memory getName] [$feed getName] \
    $settings(memory_clock_advance) [$best getName] [expr {$best_distance / double($units)}]]
}
global_connect

# Build the array tree in the channel, from the clock port. The trunk starts
# at the strip's east edge on the row of the trunk's level.
set columns [tile_columns $settings(tile_master) clk]
set start_x [expr {[strip_east_edge] - round($settings(array_trunk_margin) * $units)}]
lassign $settings(array_clock_rows) row_offset row_step
create_ndr -name array_clock {*}$settings(array_clock_rule)
set tree [build_channel_tree clk_array $clock_net $columns $chain_end_pins \
  $start_x $row_offset $row_step \
  $settings(array_leaf_buffer) $settings(array_node_buffer) $settings(array_trunk_buffer) $settings(array_trunk_step) \
  array_clock]
set array_cells [dict get $tree cells]
set chain_end_leaf [dict get $tree extra]
global_connect

# Build the chain ends' own tree below their leaf
set chain_end_net [[$chain_end_leaf findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$chain_end_net getName]] -root_buf $settings(cts_root_buffer) \
  -buf_list $settings(cts_buffers) -max_skew $settings(cts_max_skew)

# Move the root of the strip's tree from the port to the chain-end leaf.
# The strip's paths to and from the chain ends then share the clock up to
# that leaf, so that the derates apply only below it, and the strip follows
# the array's wire delay from corner to corner.
foreach iterm $strip_roots {
  move_to_net $iterm $chain_end_net
}

# Delay the chain-end flops and the strip's flops to the tiles' flops, in
# two passes, the second on the wires of the first
set tile_view [string map {@CORNER@ slow} [lindex $settings(macro_libs) end]]
set tile_pin_names [tile_clock_pins $settings(tile_master)]
set chain_end_sinks [lmap iterm $chain_end_pins {iterm_pin_name $iterm}]
set strip_sinks [strip_clock_pins clk $settings(chain_end_pattern)]
foreach pass {1 2} {
  estimate_parasitics -placement
  set target [array_flop_target $tile_pin_names $tile_view $settings(clock_late_derate)]
  set chain_end_delay [balance_clock_branch clk_chain_end $chain_end_net $chain_end_sinks $target \
    $settings(clock_delay_buffer) $settings(clock_trim_buffer) $settings(clock_trim_ratio)]
  set strip_delay [balance_clock_branch clk_strip $chain_end_net $strip_sinks $target \
    $settings(clock_delay_buffer) $settings(clock_trim_buffer) $settings(clock_trim_ratio)]
}
global_connect

# Put lockup latches where a top chain steps between the chain ends' branch
# and the strip's tree
proc clock_branch {inst} {
  return [expr {[is_chain_end $inst] ? "array" : "strip"}]
}
set lockups {}
foreach entry $settings(top_chains) {
  lassign $entry clock first count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend lockups {*}[insert_lockups scan_in\[$chain\] clock_branch $settings(lockup_latch) $settings(scan_end_exclude)]
  }
}
global_connect

# Keep the array tree and the delays as built, then legalize them
foreach inst [concat $array_cells $chain_end_delay $strip_delay] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
detailed_placement
foreach inst $array_cells {
  $inst setPlacementStatus FIRM
}

# Take the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
