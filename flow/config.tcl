# DESIGN
# The design's own settings are in flow/DESIGN/settings.tcl, sourced at the
# end, and a stage script there takes the place of the common one.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "desync"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set netlist_in [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/${design}_func.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L SL}
set cell_lefs {}
set slow_libs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib ;# typical view only
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_R

# Cells that repair may not pick. DFFHQx4 has no scan twin, and the SLVT
# flavour is held back for the closing stages because of its share limit.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# TIMING
set ocv_derate 0.05
set typical_only_derate 0.10
set clock_wire_layer M5

# FLOORPLAN
set utilization_tolerance 0.005
set core_margin 2.16            ;# die to core, a multiple of the row and M4 track pitches
set core_step_y 2.16            ;# keeps the core top on a row and an M4 track
set macro_channel 20.0          ;# least gap between facing pin edges
set macro_back_spacing 0.018    ;# M1 to M3 spacing between the obstructions of abutting backs
set macro_halo 1.08             ;# rows kept clear of macro edges
set tap_distance 25             ;# each well sees a tap this often, inside the 30 um rule
set tap_rule 30.0
set min_tapped_row 14.0         ;# shorter row pieces beside a macro get no tap

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_macro_m5 {width 0.12 spacing 0.96 pitch 2.16 offset 0.3}
set strap_m8 {width 1.6 spacing 1.1 pitch 5.4 offset 1.4}
set cut_pitch_m6_m7 0.078
set feed_pitch 21.6             ;# where the chip grid lands on each top strap
set top_rc {M8 8.4e-3 M9 8.9e-3}
set supply_voltage 0.63         ;# SS
set macro_extra_power 2.5e-3    ;# W per macro, on top of its Liberty figure
set ir_input_activity 0.2

# SCAN
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_inverter INVx1         ;# restores Q where a swapped flop has only QN
set scan_enable_buffer BUFx4f
set scan_enable_fanout 32
set scan_enable_top_buffer BUFx12f  ;# levels above the leaf buffers, and the port
set scan_enable_top_fanout 4        ;# keeps each upper net to part of the die
set synchronizer_pattern {*meta*}   ;# first stages, also found by their clocks

# PLACEMENT
set place_density 0.72
set signal_layers M2-M7
set clock_layers M4-M7
set place_seed 1
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set corners {SS FF}             ;# setup at the first, hold at both
set macro_clock_pins {wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 30             ;# ps, half the 60 ps limit, the rest left to routing and corners
set cts_max_sink_slew 55        ;# ps at SS, so the clock pins stay within 60 ps at TT
set cts_cluster_size 24
set cts_cluster_diameter 20
set hold_margin 15              ;# ps on top of the 8 ps hold uncertainty, for extraction differences

# ROUTING
set route_adjustment 0.25       ;# global route capacity held back on every signal layer
set route_setup_buffering 1     ;# setup repair at global route may add buffers
set route_gate_wns -20          ;# ps of setup at global route below which detailed routing is not started
set rcx_rules $platform_dir/rcx_patterns.rules
set macro_pin_keepout 0.048     ;# M5 kept this far beyond the register file pin squares

# FINISH
set fill_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}  ;# one set per threshold implant

# Abstracts of the hardened blocks that the design instantiates
set hardened_lefs {}

source [file join [file dirname [info script]] $design settings.tcl]
