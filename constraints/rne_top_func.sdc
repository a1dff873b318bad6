# rne_top functional constraints

# Core clock
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their one Liberty view is typical and
# stands in at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test signals
# Hold scan_en low, because scan shift is timed in the shift mode at 10 ns.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because it only bypasses the reset synchronizers for
# test, where the shift mode times it.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Register port crossings
# Requests and acknowledges cross between reg_clk and clk only through
# two-stage synchronizers, and the address, data and read data are held
# while those settle. Each crossing path is bounded to one clk period
# whatever the clock latencies, and hold between the two clocks does not
# apply because they have no phase relation.
set crossing_bound $period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# Both resets are asserted asynchronously and released through synchronizers
# of their own clocks, so their pins are bounded like the crossings and have
# no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival reg_clk]

# Sample input, from the abutting front end
set sample_inputs [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core -max 310 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs

# Soft output, to the FEC decoder across the DSP
set soft_outputs [get_ports {llr_valid llr_data*}]
set_output_delay {*}$core -max 440 $soft_outputs
set_output_delay {*}$core -min 0 $soft_outputs

# Register port, on reg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_side -max 1600 $register_inputs
set_input_delay {*}$port_side -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_side -max 1600 $register_outputs
set_output_delay {*}$port_side -min 0 $register_outputs

# Test ports, with scan chain 20 on reg_clk
set test_budget 444
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max $test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set_input_delay {*}$port_side -max $test_budget [get_ports {scan_in[20]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$port_side -max $test_budget [get_ports {scan_out[20]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[20]}]
