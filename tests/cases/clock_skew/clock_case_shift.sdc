# CLOCKS
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

# MODE
# The test enable holds all three clock gates open.
set_case_analysis 1 [get_ports test_mode]

# PORTS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
