# Top session setup

set ::level rne_top
source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join $::repo_dir flow lib stages.tcl]
