# Top views for chip integration

source [file join [file dirname [info script]] setup.tcl]
load_stage final
set view_dir [layout_path LAYOUT_VIEW_DIR $::build_dir]
file mkdir $view_dir

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers [file join $view_dir rne_top.lef]

# Write the netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $view_dir rne_top.v]
puts "views: rne_top abstract and netlist from the final database"
