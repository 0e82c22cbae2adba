# CLOCKS
# Scan shift runs the top's clk at 100 MHz with the dividers bypassed, so
# all three clock pins carry clk and no divided clock exists.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports {clk clk_d2 clk_d4}]

set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flops take the chain.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk clk_d2 clk_d4}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports {lane_*}]

# Port budgets count from the mean clock arrival at the registers, which is
# known once the tree is built.
source /opt/signoff/sdc.tcl

# PORTS
# Every port gets the shift share of the period, 30%.
set line [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$line -max 3000 $inputs
set_input_delay {*}$line -min 0 $inputs
set_output_delay {*}$line -max 3000 $outputs
set_output_delay {*}$line -min 0 $outputs
