# Migration input register alone, for its own synthesis: the record and the
# valid at the migration budget of 45%, the ready from a register

create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk 423.5 [get_ports {in_data[*] in_valid}]
set_input_delay -clock core_clk 100 [get_ports in_ready]
set_output_delay -clock core_clk 300 [all_outputs]
