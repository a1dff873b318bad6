# rne_memory_test constraints, for its synthesis alone

# Core clock
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]

# Ports
# The unit's inputs come from registers and SRAM outputs of the top, and its
# outputs feed registers and SRAM inputs there, so each side gets about
# a third of the period for its own wires and the top's logic.
set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
