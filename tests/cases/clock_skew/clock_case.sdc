# LINE CLOCKS
create_clock -name clk -period 709 -waveform {0 354.5} [get_ports clk]

# clk_d2 passes every second clk pulse
create_generated_clock -name clk_d2 -source [get_ports clk] -master_clock clk \
  -edges {1 2 5} [get_pins gate_d2/GCLK]

# clk_d4 passes every fourth clk pulse
create_generated_clock -name clk_d4 -source [get_ports clk] -master_clock clk \
  -edges {1 2 9} [get_pins gate_d4/GCLK]

# MODE
# The clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# PORTS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk_d4 100 [get_ports data_out]
set_max_delay 709 -from [get_clocks clk_d2] -to [get_clocks clk_d4]
