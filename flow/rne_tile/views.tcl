# Tile views for the top

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(LAYOUT_VIEW_STAGE)] ? $::env(LAYOUT_VIEW_STAGE) : "routed"}]
load_stage $stage

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers [file join $::build_dir rne_tile.lef]

# Write the netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $::build_dir rne_tile.v]
puts "views: rne_tile abstract and netlist from the $stage database"
