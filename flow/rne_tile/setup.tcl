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

# Pad the clock gates' enables that are short of hold. The hold repair does
# not take gating checks, and feed_in_valid reached its gate with 2.1 ps at
# FF in sign-off, against 5.1 ps in the flow's own timing.
proc pad_gate_enables {} {
  set padded 0
  foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set pin [get_pins [get_full_name $gate]/ENA]
    if {[get_property $pin slack_min] < $::settings(gate_hold_margin)} {
      insert_buffer -buffer_cell $::settings(gate_hold_buffer) -load_pins $pin -buffer_name gate_hold -net_name gate_hold
      incr padded
    }
  }
  puts "layout: $padded clock gate enables padded for hold"
}
