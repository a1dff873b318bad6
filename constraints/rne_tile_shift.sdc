# rne_tile scan shift constraints

# Core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test signals
# Hold scan_en high, because this mode times the shift alone.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Chain, reset and scan ports
# The hop budget of the functional mode holds at the shift period: each tile
# spends at most 35% of a period between its port flip-flop and its pin, and
# the outside of a pin owns the other 65% (0.65 x 10 ns = 6.5 ns).
set hop_share 0.65
set port_delay [expr {round($hop_share * $period)}]

# Leaves of the array tree may differ by 40 ps, so data from a neighbour can
# change 40 ps before this tile's mean clock edge. The negative minimum input
# delay makes the tile pad its own input paths for that skew.
set leaf_skew 40

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {rst_n_in feed_in_* res_in_* scan_in_* scan_en}]
set_input_delay {*}$outside -max $port_delay $chain_inputs
set_input_delay {*}$outside -min [expr {-$leaf_skew}] $chain_inputs

set chain_outputs [get_ports {rst_n_out feed_out_* res_out_* scan_out_*}]
set_output_delay {*}$outside -max $port_delay $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
