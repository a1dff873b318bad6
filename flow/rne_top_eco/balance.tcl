# Memory test change: clock balance on the routed wires

source [file join [file dirname [info script]] .. rne_top setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
source [file join $::repo_dir flow rne_top_eco clock.tcl]
source [file join $::repo_dir flow rne_top_eco held.tcl]
load_stage eco_detailed
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $settings(hold_cells)]
read_spef [stage_file eco_detailed spef]
lassign [split $settings(signal_layers) -] bottom_layer top_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Even out the memory test branch against the tiles on the extracted wires,
# then route the changed nets again. The chain ends' and the strip's
# branches are only measured: their delays are release 1.0's, and taking one
# out would move every flip-flop on them by a trim's 25 ps, more than the
# top's hold margin at FF.
set chain_end_net [[[$block findInst clk_array_leaf_end] findITerm Y] getNet]
set chain_end_sinks {}
foreach inst [$block getInsts] {
  if {[string match $settings(chain_end_pattern) [string map [list "\\" ""] [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
    lappend chain_end_sinks "[$inst getName]/CLK"
  }
}
set unit_flops {}
set strip_sinks {}
foreach pin [strip_clock_pins clk $settings(chain_end_pattern)] {
  if {[string match u_memory_test.* [string map [list "\\" ""] $pin]]} {
    lappend unit_flops [$block findInst [lindex [split $pin /] 0]]
  } else {
    lappend strip_sinks $pin
  }
}
set unit_sinks [lmap flop $unit_flops {iterm_pin_name [$flop findITerm CLK]}]
set target [array_flop_target [tile_clock_pins $settings(tile_master)] \
  [string map {@CORNER@ slow} [lindex $settings(macro_libs) end]] $settings(clock_late_derate)]

# Bring the chain ends' and the strip's branches back to release 1.0's
# arrivals. New wires beside the tree's wires load it, and moved every
# release 1.0 flip-flop below the chain-end leaf by 5 to 9 ps at SS in
# layout run 25, most of it in common. Each branch's trim buffer takes the
# threshold flavour of the same cell that comes nearest release 1.0's mean
# arrival at the branch's flip-flops; the flavours share one footprint, so
# nothing moves and no wire changes.
source [stage_file start_clock tcl]
set flavours {R L SL}
foreach {name sinks} [list clk_chain_end $chain_end_sinks clk_strip $strip_sinks] {
  set start $::start_clock_arrival($name)
  lassign [branch_buffers $name [branch_head $chain_end_net [lindex $sinks 0]]] delays trims
  foreach trim $trims {
    set master [[$trim getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
      error "balance: trim [$trim getName] of $name is a $master, which has no threshold flavours"
    }
    set best $flavour
    set best_gap [expr {abs([mean_arrival $sinks] - $start)}]
    set was [mean_arrival $sinks]
    foreach other $flavours {
      $trim swapMaster [$db findMaster $stem$other]
      set gap [expr {abs([mean_arrival $sinks] - $start)}]
      if {$gap < $best_gap - 0.05} {
        set best $other
        set best_gap $gap
      }
    }
    $trim swapMaster [$db findMaster $stem$best]
    puts [format "array tree: %s at %.1f ps against release 1.0's %.1f ps; trim %s from %s to %s, now %.1f ps" \
      $name $was $start [$trim getName] $master $stem$best [mean_arrival $sinks]]
  }
}
set before [lmap inst [$block getInsts] {$inst getName}]
unset_dont_touch [get_nets [$chain_end_net getName]]
unset_dont_touch [get_cells -quiet {clk_memory_test_*}]
unset_dont_touch [get_nets -quiet {clk_memory_test_*}]
set branches {}
foreach {name sinks} [list clk_chain_end $chain_end_sinks clk_strip $strip_sinks clk_memory_test $unit_sinks] {
  lappend branches $name $sinks [measure_clock_branch $name $chain_end_net $sinks $settings(clock_trim_ratio)]
}
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
global_route -start_incremental
set kept {}
foreach {name sinks measured} $branches {
  if {$name ne "clk_memory_test"} {
    puts [format "array tree: %s at %.1f ps against a target of %.1f ps, kept as release 1.0 built it" \
      $name [lindex $measured 0] $target]
    continue
  }
  lappend kept {*}[balance_clock_branch $name $chain_end_net $sinks $target \
    $settings(clock_delay_buffer) $settings(clock_trim_buffer) $settings(clock_trim_ratio) $measured]
}
lappend kept {*}[even_ungated_flops $unit_flops $settings(clock_delay_buffer)]
foreach delay $kept {
  set_dont_touch [get_cells [$delay getName]]
}
set_dont_touch [get_nets [$chain_end_net getName]]
set added [lmap inst [$block getInsts] {$inst getName}]
if {[lsort $added] ne [lsort $before]} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clk_(chain_end|strip|memory_test)_(delay|trim|even)} [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(chain_end|strip|memory_test)_(delay|trim|even)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  if {[$chain_end_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$chain_end_net getWire]
  }
  global_route -end_incremental
  set held [hold_routed_nets $block]
  route_around_held $block held $::held_pin_margin [file join $::report_dir eco_balance_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  release_held_nets $held
  check_antennas
} else {
  global_route -end_incremental
}

# Save before extraction, which drops the router's patches
write_stage eco_routed
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [stage_file eco_routed spef]
read_spef [stage_file eco_routed spef]
puts [format "balance: chain-end flops at %.1f ps, strip flops at %.1f ps, memory test flops at %.1f ps, target %.1f ps" \
  [mean_arrival $chain_end_sinks] [mean_arrival $strip_sinks] [mean_arrival $unit_sinks] $target]
report_stage eco_routed 1
