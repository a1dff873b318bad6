# Top clock balance on the routed wires

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
load_stage detailed
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $settings(hold_cells)]
set rules [file join $::platform_dir rcx_patterns.rules]
read_spef [stage_file detailed spef]
lassign [split $settings(signal_layers) -] bottom_layer top_layer

# Even out the chain ends and the strip against the tiles once more on the
# extracted wires, which the estimates of the tree stage miss by some tens
# of ps, then route the changed nets again. This runs in a session of its
# own, because one that estimated the wires before kept part of the
# estimates over the extraction and read the strip 100 ps late.
set block [ord::get_db_block]
set chain_end_net [[[$block findInst clk_array_leaf_end] findITerm Y] getNet]
set chain_end_sinks {}
foreach inst [$block getInsts] {
  if {[string match $settings(chain_end_pattern) [string map [list "\\" ""] [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
    lappend chain_end_sinks "[$inst getName]/CLK"
  }
}
set strip_sinks [strip_clock_pins clk $settings(chain_end_pattern)]
set target [array_flop_target [tile_clock_pins $settings(tile_master)] \
  [string map {@CORNER@ slow} [lindex $settings(macro_libs) end]] $settings(clock_late_derate)]
set before [lmap inst [$block getInsts] {$inst getName}]
foreach name $before { set placed($name) 1 }
unset_dont_touch [get_nets [$chain_end_net getName]]
unset_dont_touch [get_cells -quiet {clk_chain_end_delay* clk_strip_delay* clk_chain_end_trim* clk_strip_trim*}]
unset_dont_touch [get_nets -quiet {clk_chain_end_delay* clk_strip_delay* clk_chain_end_trim* clk_strip_trim*}]
set branches {}
foreach {name sinks} [list clk_chain_end $chain_end_sinks clk_strip $strip_sinks] {
  lappend branches $name $sinks [measure_clock_branch $name $chain_end_net $sinks $settings(clock_trim_ratio)]
}
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
global_route -start_incremental
foreach {name sinks measured} $branches {
  foreach delay [balance_clock_branch $name $chain_end_net $sinks $target \
    $settings(clock_delay_buffer) $settings(clock_trim_buffer) $settings(clock_trim_ratio) $measured] {
    set_dont_touch [get_cells [$delay getName]]
    set_dont_touch [get_nets [[[$delay findITerm Y] getNet] getName]]
  }
}
set_dont_touch [get_nets [$chain_end_net getName]]

# Repair hold once more on the extracted wires. The routing stage repairs on
# the global routes, where the register port's paths read up to 6 ps more
# hold slack than once extracted, because their launch and capture leaves
# are different branches of the register clock's tree.
repair_timing -hold -hold_margin $settings(routed_hold_margin)
set added [lmap inst [$block getInsts] {$inst getName}]
if {[llength $added] != [llength $before] || [lsort $added] ne [lsort $before]} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(chain_end|strip)_(delay|trim)} [$inst getName]] || ![info exists placed([$inst getName])]} {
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
  detailed_route -output_drc [file join $::report_dir drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas
} else {
  global_route -end_incremental
}

# Save before extraction, which drops the router's patches
write_stage routed
extract_parasitics -ext_model_file $rules
write_spef [stage_file routed spef]
read_spef [stage_file routed spef]
puts [format "balance: chain-end flops at %.1f ps, strip flops at %.1f ps, target %.1f ps" \
  [mean_arrival $chain_end_sinks] [mean_arrival $strip_sinks] \
  [array_flop_target [tile_clock_pins $settings(tile_master)] [string map {@CORNER@ slow} [lindex $settings(macro_libs) end]] $settings(clock_late_derate)]]
report_stage routed 1
