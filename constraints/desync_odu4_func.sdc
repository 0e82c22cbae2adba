# LINE CLOCKS
create_clock -name clk -period 709 -waveform {0 354.5} [get_ports clk]

# The divided clocks start at the outputs of their clock gates in clock_gen.
# Their high phase is one clk high phase, so they are described by edges.
set gate_d2 [get_cells -hierarchical -filter "ref_name =~ ICG*" *gate_d2*]
set gate_d4 [get_cells -hierarchical -filter "ref_name =~ ICG*" *gate_d4*]

# clk_d2 passes every second clk pulse
create_generated_clock -name clk_d2 -source [get_ports clk] -master_clock clk \
  -edges {1 2 5} [get_pins -of_objects $gate_d2 -filter "direction == output"]

# clk_d4 passes every fourth clk pulse
create_generated_clock -name clk_d4 -source [get_ports clk] -master_clock clk \
  -edges {1 2 9} [get_pins -of_objects $gate_d4 -filter "direction == output"]

# The client mapper samples the east outputs with its own clk/4, in phase
# with clk_d4 at our boundary.
create_clock -name vclk_d4 -period 2836 -waveform {0 354.5}

set_clock_uncertainty -setup 21.27 [get_clocks clk]
set_clock_uncertainty -setup 42.54 [get_clocks clk_d2]
set_clock_uncertainty -setup 85.08 [get_clocks {clk_d4 vclk_d4}]

# CONTROL CLOCK
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 300 [get_clocks pclk]

set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The clock gates follow their enables, so the dividers run.
set_case_analysis 0 [get_ports test_mode]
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
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports {lane_* freq_*}]

# Port budgets count from the mean clock arrival at the registers, which is
# known once the tree is built.
source /opt/signoff/sdc.tcl

# ODU4 INPUT
set odu4_ports [get_ports {odu4_data[*] odu4_valid odu4_sof}]
set line [at_mean_arrival clk]
set_input_delay {*}$line -max 250 $odu4_ports
set_input_delay {*}$line -min 0 $odu4_ports

# LINE RESET
# The chip releases rst_n from a clk flop within the ODU4 inputs' budget, so
# that every instance and its client mapper sample the release at the same
# edge. Recovery and removal are then checked at the synchronizer against
# its own clock, and hold repair pads the path to meet removal.
set_input_delay {*}$line -max 250 [get_ports rst_n]
set_input_delay {*}$line -min 0 [get_ports rst_n]

# LANES AND FREQUENCY WORDS
# vclk_d4 takes the mean clk_d4 arrival as its latency, so the budget at the
# boundary counts from the phase of clk_d4 at our registers. With several
# corners loaded the smallest arrival is taken, which is exact for hold at
# the fast corner and costs setup little of its margin.
if {[catch {mean_clock_arrival clk_d4} d4_arrival]} {
  set d4_arrival {}
  foreach scene [sta::scenes] {
    if {![catch {$scene name} name]} {
      set scene $name
    }
    lappend d4_arrival [mean_clock_arrival clk_d4 $scene]
  }
  set d4_arrival [lindex [lsort -real $d4_arrival] 0]
}
if {$d4_arrival > 0} {
  set_clock_latency $d4_arrival [get_clocks vclk_d4]
}

set east_ports [get_ports {lane_data[*] lane_chan[*] lane_valid[*] freq_chan[*] freq_word[*] freq_valid}]
set_output_delay -clock vclk_d4 -max 1280 $east_ports
set_output_delay -clock vclk_d4 -min 0 $east_ports

# APB
set control [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$control -max 5500 $apb_inputs
set_input_delay {*}$control -min 0 $apb_inputs
set_output_delay {*}$control -max 5500 $apb_outputs
set_output_delay {*}$control -min 0 $apb_outputs

# APB RESET
# presetn is released like an APB input, so that the master and the block
# count the first transfer from the same pclk edge.
set_input_delay {*}$control -max 5500 [get_ports presetn]
set_input_delay {*}$control -min 0 [get_ports presetn]

# SCAN PORTS
# Each line chain keeps to one tree, and its ports are timed against that
# tree's clock with 30% of its period: chains 0 and 1 run on clk, 2 to 6 on
# clk_d2 and 7 to 14 on clk_d4. Chain 15 holds the pclk flops.
foreach {clock first last budget} {clk 0 1 213 clk_d2 2 6 426 clk_d4 7 14 851} {
  set chains {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chains $chain
  }
  set tree [at_mean_arrival $clock]
  set chain_in [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set chain_out [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay {*}$tree -max $budget $chain_in
  set_input_delay {*}$tree -min 0 $chain_in
  set_output_delay {*}$tree -max $budget $chain_out
  set_output_delay {*}$tree -min 0 $chain_out
}

set_input_delay {*}$control -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]

# CROSSINGS AMONG THE LINE CLOCKS
# Every line crossing is timed in one clk period. From clk_d2 to clk_d4 the
# timer would allow one clk_d2 period (1,418 ps), so these paths are held to
# 709 ps like all the others. At this level they are the partitions' counts,
# launched inside each copy and captured by the holding registers at its
# pins. No path runs from clk_d4 back to clk_d2, and one that is added needs
# the same bound.
set_max_delay 709 -from [get_clocks clk_d2] -to [get_clocks clk_d4]

# CROSSINGS BETWEEN PCLK AND THE LINE
# Configuration shadow and request. The data is held through the four-phase
# handshake, and one clk_d4 period bounds it well inside the two-flop
# synchronization of the request.
set_max_delay -ignore_clock_latency 2836 -from [get_clocks pclk] -to [get_clocks clk_d4]
# Held data and a synchronized request, so there is no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_d4]

# Status snapshot and acknowledge, held through the second handshake and
# bounded the same way. The read word of each partition comes from its
# snapshot banks through the partition's own read select.
set_max_delay -ignore_clock_latency 2836 -from [get_clocks clk_d4] -to [get_clocks pclk]
# Held data and a synchronized acknowledge, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks pclk]
