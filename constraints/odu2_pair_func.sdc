# LINE CLOCKS
# The top drives all three clock pins from one root. clk_d2 and clk_d4 pass
# every second and every fourth clk pulse, so they rise with clk and their
# high phase is one clk high phase.
create_clock -name clk -period 709 -waveform {0 354.5} [get_ports clk]
create_clock -name clk_d2 -period 1418 -waveform {0 354.5} [get_ports clk_d2]
create_clock -name clk_d4 -period 2836 -waveform {0 354.5} [get_ports clk_d4]

set_clock_uncertainty -setup 21.27 [get_clocks clk]
set_clock_uncertainty -setup 42.54 [get_clocks clk_d2]
set_clock_uncertainty -setup 85.08 [get_clocks clk_d4]

# CONTROL CLOCK
# The status read is timed against the APB clock of the top, which has no
# pin here.
create_clock -name pclk -period 10000 -waveform {0 5000}

set_clock_uncertainty -setup 300 [get_clocks pclk]

set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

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

# OPU4 INPUT AND CLK RESET
# Launched by the top's last pipeline stage and its clk reset register,
# which stand at these pins.
set line [at_mean_arrival clk]
set opu4_ports [get_ports {opu4_* rst_clk}]
set_input_delay {*}$line -max 150 $opu4_ports
set_input_delay {*}$line -min 0 $opu4_ports

# RESIDUES
# Captured in clk_d4 by the top's holding registers at these pins, a
# crossing timed in one clk period.
set quarter [at_mean_arrival clk_d4]
set_output_delay {*}$quarter -max 150 [get_ports {resid_r2[*]}]
set_output_delay {*}$quarter -min 0 [get_ports {resid_r2[*]}]

# CLK_D2 RESET
set half [at_mean_arrival clk_d2]
set_input_delay {*}$half -max 150 [get_ports rst_d2]
set_input_delay {*}$half -min 0 [get_ports rst_d2]

# COUNTS
# Captured in clk_d4 by the top's holding registers at these pins, under
# the bound on every clk_d2 to clk_d4 crossing below.
set count_ports [get_ports {count_cm[*] count_chan[*] count_toggle[*]}]
set_output_delay {*}$quarter -max 150 $count_ports
set_output_delay {*}$quarter -min 0 $count_ports

# LOOP UPDATES
# Launched in clk_d4 by the loop engines in the top's west column, up to
# five partitions away along the spine.
set_input_delay {*}$quarter -max 600 [get_ports {upd_*}]
set_input_delay {*}$quarter -min 0 [get_ports {upd_*}]

# CONFIGURATION AND STATUS CAPTURE
# Launched in clk_d4 by the APB registers in the top's west column. The
# lanes' target and shift reach the backlog sums through about 1,900 ps of
# logic, so these ports keep 400 ps and the top drives them from its
# registers through repeaters alone.
set config_ports [get_ports {cfg_* stat_capture stat_bank}]
set_input_delay {*}$quarter -max 400 $config_ports
set_input_delay {*}$quarter -min 0 $config_ports

# The clk_d4 reset register of the top stands at this pin.
set_input_delay {*}$quarter -max 150 [get_ports rst_d4]
set_input_delay {*}$quarter -min 0 [get_ports rst_d4]

# LANES
# The top carries the lanes to its east ports unregistered, where they
# leave with 1,280 ps of output delay against clk_d4's phase. The route
# across the top takes 920 ps of the rest.
set_output_delay {*}$quarter -max 2200 [get_ports {lane_*}]
set_output_delay {*}$quarter -min 0 [get_ports {lane_*}]

# STATUS READ
# stat_addr is decoded in the top from paddr, which arrives 5,500 ps after
# pclk, and stat_data goes through the top's word select into the APB read
# register. Both are pclk paths through the partition, which has no pclk
# register, so the virtual clock is taken as it stands.
set_input_delay -clock pclk -max 6500 [get_ports {stat_addr[*]}]
set_input_delay -clock pclk -min 0 [get_ports {stat_addr[*]}]
set_output_delay -clock pclk -max 2000 [get_ports {stat_data[*]}]
set_output_delay -clock pclk -min 0 [get_ports {stat_data[*]}]

# SCAN PORTS
# Chain 0 holds the clk flops, chain 1 the clk_d2 flops and chains 2 and 3
# the clk_d4 flops. Each port gets 30% of its clock's period.
set_input_delay {*}$line -max 213 [get_ports {scan_in[0]}]
set_input_delay {*}$line -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$line -max 213 [get_ports {scan_out[0]}]
set_output_delay {*}$line -min 0 [get_ports {scan_out[0]}]

set_input_delay {*}$half -max 426 [get_ports {scan_in[1]}]
set_input_delay {*}$half -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$half -max 426 [get_ports {scan_out[1]}]
set_output_delay {*}$half -min 0 [get_ports {scan_out[1]}]

set_input_delay {*}$quarter -max 851 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$quarter -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$quarter -max 851 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$quarter -min 0 [get_ports {scan_out[2] scan_out[3]}]

# CROSSINGS AMONG THE LINE CLOCKS
# Every line crossing is timed in one clk period. From clk_d2 to clk_d4 (the
# ODU0 words into the lanes, the pair engine status into the snapshot and
# the counts to the top's holding registers) the timer would allow one
# clk_d2 period (1,418 ps), so these paths are held to 709 ps like all the
# others. No path runs from clk_d4 back to clk_d2.
set_max_delay 709 -from [get_clocks clk_d2] -to [get_clocks clk_d4]

# In the top the three clocks leave the clock generator through their own
# gates and top trees, which reach every copy's pins after about 90 to
# 105 ps at FF outside the common path of a crossing. Inside the copy each
# crossing then sees the 5% derates on both top trees (about 11 ps) and the
# difference of their arrivals at the pins, which the top holds within its
# matching tolerance (at most 10.5 ps at FF from clk, 5.9 ps from clk_d2 in
# the single row's first routed layout). With the 8 ps of every clock and
# 5 ps for the flat analysis, which read hold inside blocks a few ps worse
# than alone, each crossing carries that cost as hold uncertainty, and
# repair pads it in the partition. The physical plan of the derivative
# gives the derivation. No path runs from clk_d2 or clk_d4 back to clk.
set_clock_uncertainty -hold 30 -from [get_clocks clk_d2] -to [get_clocks clk_d4]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks clk_d2]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks clk_d4]

# STATUS SNAPSHOT TO THE READ
# The bank being read is held through the status handshake, since the next
# capture writes the other bank, so one clk_d4 period bounds it.
set_max_delay -ignore_clock_latency 2836 -from [get_clocks clk_d4] -to [get_clocks pclk]
# Held data read under a synchronized acknowledge, so there is no hold
# requirement.
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks pclk]
