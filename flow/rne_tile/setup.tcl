# Tile session setup

set ::level rne_tile
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join $::repo_dir flow lib stages.tcl]

# Repair hold with the buffers of the hold settings alone
proc repair_tile_hold {} {
  set_dont_use $::settings(hold_dont_use)
  repair_timing -hold -hold_margin $::settings(hold_margin)
  unset_dont_use $::settings(hold_dont_use)
}
