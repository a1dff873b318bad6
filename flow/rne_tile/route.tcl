# Tile routing

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set ::clock_tree_built 1

# Route globally with a share of each layer kept for the detailed router
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
global_route -congestion_report_file [file join $::report_dir congestion.rpt]

# Repair on the global routes, then update the routes of the changed nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_tile_hold
pad_gate_enables
detailed_placement
global_route -end_incremental

# Route in detail within the tile's layers
lassign [split $settings(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc [file join $::report_dir drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Save before extraction, which drops the router's patches
write_stage routed
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [stage_file routed spef]
read_spef [stage_file routed spef]
report_stage routed 1
