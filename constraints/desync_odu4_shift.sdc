# CLOCKS
# Scan shift runs both clock pins at 100 MHz. All three clock gates pass clk,
# so the divided domains shift on clk and no divided clock exists.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# The test enable holds all three clock gates open, which bypasses the
# dividers.
set_case_analysis 1 [get_ports test_mode]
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
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports {lane_* freq_*}]

# Port budgets count from the mean clock arrival at the registers, which is
# known once the tree is built.
source /opt/signoff/sdc.tcl

# LINE PORTS
set line [at_mean_arrival clk]
set line_inputs [get_ports {odu4_data[*] odu4_valid odu4_sof}]
set line_outputs [get_ports {lane_data[*] lane_chan[*] lane_valid[*] freq_chan[*] freq_word[*] freq_valid}]
set_input_delay {*}$line -max 3000 $line_inputs
set_input_delay {*}$line -min 0 $line_inputs
set_output_delay {*}$line -max 3000 $line_outputs
set_output_delay {*}$line -min 0 $line_outputs

# APB
set control [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$control -max 3000 $apb_inputs
set_input_delay {*}$control -min 0 $apb_inputs
set_output_delay {*}$control -max 3000 $apb_outputs
set_output_delay {*}$control -min 0 $apb_outputs

# SCAN PORTS
# Chain 15 holds the pclk flops, the other chains the line flops.
set line_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend line_chains $chain
}
set line_scan_in [get_ports [lmap chain $line_chains {format "scan_in\[%d\]" $chain}]]
set line_scan_out [get_ports [lmap chain $line_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$line -max 3000 $line_scan_in
set_input_delay {*}$line -min 0 $line_scan_in
set_output_delay {*}$line -max 3000 $line_scan_out
set_output_delay {*}$line -min 0 $line_scan_out

set_input_delay {*}$control -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both releases are timed to their clocks as in mode func, with the shift
# share of the period. Removal does not depend on the period, so the hold
# padding made in mode func serves here too.
set_input_delay {*}$line -max 3000 [get_ports rst_n]
set_input_delay {*}$line -min 0 [get_ports rst_n]
set_input_delay {*}$control -max 3000 [get_ports presetn]
set_input_delay {*}$control -min 0 [get_ports presetn]

# CROSSINGS BETWEEN PCLK AND THE LINE
# The functional handshake paths stay in the netlist during shift. They keep
# their functional bound, with the line side now on clk.
set_max_delay -ignore_clock_latency 2836 -from [get_clocks pclk] -to [get_clocks clk]
# Held data and a synchronized request, so there is no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status snapshot and acknowledge, bounded the same way.
set_max_delay -ignore_clock_latency 2836 -from [get_clocks clk] -to [get_clocks pclk]
# Held data and a synchronized acknowledge, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
