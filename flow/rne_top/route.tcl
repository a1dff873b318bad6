# Top routing

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $settings(hold_cells)]

# Route globally with a share of each layer kept for the detailed router
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
global_route -congestion_report_file [file join $::report_dir congestion.rpt]

# Repair on the global routes, then update the routes of the changed nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
global_route -end_incremental

# Repair antennas by the technology's rules
repair_antennas
check_placement

# Route in detail within the top's layers
lassign [split $settings(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc [file join $::report_dir drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas

# Save before extraction, which drops the router's patches
write_stage detailed
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [stage_file detailed spef]
read_spef [stage_file detailed spef]
report_stage detailed 1
