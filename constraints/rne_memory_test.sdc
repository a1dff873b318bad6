# rne_memory_test constraints, for its synthesis alone

# Core clock
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets, from the placed release 1.0 top at SS
# Registers of the top reach the unit through an inverter beside each
# flip-flop, about 120 ps after the clock. The SRAMs' read data comes 240 ps
# after their clock, and their inputs need 55 ps of setup and a select and
# wire of about 150 ps before them.
set register_inputs [get_ports {state* request_seen held_* load_* staged_rounds* unsent_rounds* drop_count[*] rst_n}]
set_input_delay 120 -clock clk $register_inputs
set_input_delay 250 -clock clk [get_ports {staging_word_* reorder_word_*}]
set_output_delay 250 -clock clk [get_ports {test_*}]

# The next values of the registers that the unit passes through arrive late
# from the core's own logic and go straight on to their D pins, which leaves
# about 120 ps for the unit's last gate.
set_input_delay 650 -clock clk [get_ports {read_data_next* drop_count_next* overflow_next in_valid_next}]
set_output_delay 110 -clock clk [get_ports {read_data_eco* drop_count_eco* overflow_eco in_valid_eco}]

# The held fields that the core register logic sees feed about 490 ps of
# its decode and read data select before core_read_data.
set_output_delay 560 -clock clk [get_ports {core_held_write core_address_page* core_address_bit4 core_command*}]
