# Migration stage alone, for its own synthesis: its ports at the migration
# budget of 45% on both sides

create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk 423.5 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock core_clk 423.5 [all_outputs]
