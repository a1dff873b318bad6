# Tile session setup

set ::level rne_tile
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join $::repo_dir flow lib stages.tcl]
