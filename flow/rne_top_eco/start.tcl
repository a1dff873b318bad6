# Memory test change: release 1.0's clock arrivals, against which the
# change's clock branches are evened out

source [file join [file dirname [info script]] .. rne_top setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]

set start_db [layout_path ECO_START_DB build/rne_top/final.odb]
set start_sdc [layout_path ECO_START_SDC build/rne_top/final.sdc]
set start_spef [layout_path ECO_START_SPEF build/rne_top/routed.spef]
read_libraries
read_db $start_db
read_sdc $start_sdc
set_library_limits
set_wire_values
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $start_spef

# Mean late arrival at the sinks of the chain ends' branch and of the
# strip's branch off the chain-end leaf, on release 1.0's extracted wires
set block [ord::get_db_block]
set chain_end_sinks {}
foreach inst [$block getInsts] {
  if {[string match $settings(chain_end_pattern) [string map [list "\\" ""] [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
    lappend chain_end_sinks "[$inst getName]/CLK"
  }
}
set strip_sinks [strip_clock_pins clk $settings(chain_end_pattern)]
if {![llength $chain_end_sinks] || ![llength $strip_sinks]} {
  error "start: no chain-end or strip flip-flops in $start_db"
}
set path [stage_file start_clock tcl]
set out [open $path w]
puts $out "# Written by flow/rne_top_eco/start.tcl from $start_db and $start_spef"
foreach {name sinks} [list clk_chain_end $chain_end_sinks clk_strip $strip_sinks] {
  set arrival [mean_arrival $sinks]
  puts $out [list set ::start_clock_arrival($name) $arrival]
  puts [format "start: %s at %.1f ps over %d flip-flops in release 1.0" $name $arrival [llength $sinks]]
}
close $out
