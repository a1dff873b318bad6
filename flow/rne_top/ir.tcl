# Top static IR drop over the bumps

source [file join [file dirname [info script]] setup.tcl]
read_libraries {typical}
read_db [stage_file final odb]
set ::clock_tree_built 1
read_sdc [layout_path LAYOUT_SDC constraints/rne_top_func.sdc]
set_propagated_clock [all_clocks]
read_spef [stage_file routed spef]

# Give M8 and M9 the resistance of the extraction rules, which the
# platform leaves out, so that the analysis can run over them
set_layer_rc -layer M8 -resistance $settings(m8_resistance)
set_layer_rc -layer M9 -resistance $settings(m9_resistance)

# Take the SRAMs' power from the limits and the tiles' from the estimate in
# the settings, since their views carry none
set limits [open [file join $::repo_dir signoff rne_top.limits.toml]]
set macro_power [dict create]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master $milliwatts
  }
}
close $limits
dict set macro_power $settings(tile_master) $settings(tile_power_mw)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] / 1000.0}]
  }
}

# Feed each net over its bump pads
set_power_activity -global -activity $settings(ir_activity)
set report [open [file join $::report_dir ir.rpt] w]
foreach net {VDD VSS} {
  set sources [file join $::build_dir bumps_$net.vsrc]
  tee -variable text [list analyze_power_grid -net $net -vsrc $sources \
    -voltage_file [file join $::build_dir ir_$net.csv]]
  puts $report $text
}
close $report
