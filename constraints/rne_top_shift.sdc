# rne_top scan shift constraints

# Clocks at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period $period [get_ports reg_clk]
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
# Hold scan_en and test_mode high, because this mode times the shift alone.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released, because the tester keeps them high while it
# shifts and test_mode takes them straight from their pins.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Register port crossings
# The two clocks keep no phase relation in shift either, and the crossings
# between them pass only two-stage synchronizers and held data. Each crossing
# path is bounded to one core period of the functional mode (889 ps)
# whatever the clock latencies, without a hold check.
set crossing_bound 889
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival reg_clk]
set shift_budget 3000

# Ports on reg_clk: the register port and scan chain 20
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_in[20]}]
set_input_delay {*}$port_side -max $shift_budget $register_inputs
set_input_delay {*}$port_side -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata* scan_out[20]}]
set_output_delay {*}$port_side -max $shift_budget $register_outputs
set_output_delay {*}$port_side -min 0 $register_outputs

# Ports on clk: the streams, test signals and scan chains 0 to 19
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat smp_valid smp_data* scan_en test_mode rst_n $core_scan_in]]
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports [concat llr_valid llr_data* $core_scan_out]]
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
