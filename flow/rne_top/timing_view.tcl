# Top timing view of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(LAYOUT_VIEW_CORNER)
read_libraries [list $corner]
read_db [stage_file final odb]
set view_dir [layout_path LAYOUT_VIEW_DIR $::build_dir]
file mkdir [file join $view_dir work]

# Time against the tree, without the driving cells of the ports, which the
# model would count into every arc, clock-to-output included
set source [open [layout_path LAYOUT_SDC constraints/rne_top_func.sdc]]
set view_sdc [file join $view_dir work timing_view_$corner.sdc]
set copy [open $view_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [stage_file routed spef]

write_timing_model -library_name rne_top_$corner -cell_name rne_top [file join $view_dir rne_top_$corner.lib]
puts "views: rne_top timing model of the $corner corner"
