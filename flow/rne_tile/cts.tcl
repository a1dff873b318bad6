# Tile clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage placed

# Build the tree from the north pin, bounded in skew
clock_tree_synthesis -root_buf $settings(cts_root_buffer) -buf_list $settings(cts_buffers) \
  -max_skew $settings(cts_max_skew)
set_propagated_clock [all_clocks]

# Take the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold with a margin for the flat timing of the array
estimate_parasitics -placement
repair_timing -setup
repair_tile_hold
pad_gate_enables
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
