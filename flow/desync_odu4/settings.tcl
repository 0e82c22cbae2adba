# PARTITION
# Five copies of odu2_pair are placed and timed by the views that its own
# flow writes.
set partition_master odu2_pair
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/odu2_pair/views"}]
set partition_lef $partition_views/odu2_pair.lef
set hardened_lefs [list $partition_lef]
set hardened_libs [dict create SS $partition_views/odu2_pair_SS.lib TT $partition_views/odu2_pair_TT.lib FF $partition_views/odu2_pair_FF.lib]
set partition_cell_area 4196.1   ;# um2, synthesized cells of one copy, register files aside
set partition_macros 3           ;# register files in each copy

# FLOORPLAN
# One row of five partitions, upright, flush with the north core edge, over
# a spine along the south core edge. The top's own logic stands in a west
# column and in the spine, and the east pins stand beside the spine. The
# column's width and the spine's height are derived in the physical plan
# of the derivative.
# The core is the 3:2 rectangle that holds them: where the row is wider
# than 3:2 the spine grows, else the west column.
set target_utilization 0.63
set placed_utilization_max 0.82  ;# the partitions fill most of the core, and the spine takes repeaters and hold buffers
set aspect_ratio 1.5
set frozen_cell_area 1607.2      ;# um2, the top's own synthesized cells at the first synthesis with the views
set frozen_macro_area 561.8      ;# um2, two register files
set spine_height_min 26.46       ;# 691 nets of the widest cut on M4 and M6 less the reserve (25.92), and the row pair that the 3:2 core leaves
set west_row_min 15.12           ;# tapped row beside a register file and its halo
set east_channel_min 0.0         ;# the east pins stand beside the spine, so partition 4 may reach the east core edge
set origin_step 0.432            ;# sites and M5 tracks both
set partition_gap 0.432          ;# between the obstructions of neighbouring copies
set partition_halo 1.08          ;# rows kept clear of partition edges

# The two context memories stand in the west column, flush with the west
# core edge and facing east.
set macro_column west
set macro_kinds {
  loop_context {*loop_engine*}
}

# Units of the west column, south to north. The clock generator has a box
# of its own at the south-west corner. The context memories are centred on
# the loop engines' share of the column, which follows the registers' area
# of each unit.
set clock_gen_pattern {u_clock_gen.*}
set clock_gen_box {16.2 10.8}
set front_pattern {u_odu4_front.*}
set apb_pattern {u_apb_regs.*}
set loop_patterns {u_loop_engine_* u_freq_mux.*}

# REPAIR
# Setup repair at global route sizes cells but adds no buffers. Its buffering
# pass put 2,152 buffers into the spine without moving the worst setup slack
# (+18.5 ps either way), and the spine then had 1,591 global route edges over
# the held-back capacity against 42 without them (run 038).
set route_setup_buffering 0

# The spine's long nets left 12 pins at up to 348 ps of slew at SS after
# routing, against the 320 ps limit, where repair at placement had met it.
set repair_slew_margin 20       ;# percent below the slew limits

# PINS
set pin_corner_span 12.0
set pin_layer_horizontal {M4 M6}  ;# 400 east pins beside the spine take two tracks each on both layers
set keep_port_nets 1
set port_buffers_at_pins 1
set pin_sides {
  west_corner {clk rst_n}
  west        {odu4_*}
  east        {lane_* freq_*}
  north       {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south       {test_mode scan_en scan_in* scan_out*}
}

# POWER GRID
# The M9 mesh over the whole die is the top's supply pins, and it lands on
# the partitions' M8 straps.
set supply_pin_layer M9
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}  ;# under the M9 straps
set strap_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 1.0}
set cut_pitch_m8_m9 0.114
set abstract_strap_layers {M8}

# SCAN
set scan_chain_count 16
set scan_unscanned_clocks {clk}
set scan_apart_clocks {pclk}
set scan_enable_fanout 16       ;# the top's flops lie far apart, and 32 a leaf net left 355 ps of slew at SS

# CLOCK TREE
set tree_clocks {clk clk_d2 clk_d4 pclk}
set clock_network_ports {clk}

# Chains of the partition by the clock pin of their tree, and the
# partition's own list of them
set partition_chains {0 clk 1 clk_d2 2 clk_d4 3 clk_d4}
set partition_chain_file [file join [file dirname $partition_views] scan_chains.txt]

# The top's chains by port and tree, in proportion to the flops of both
# levels on each: the five partitions' clk chains with the top's clk flops,
# one clk_d2 chain for each partition, the ten clk_d4 partition chains with
# the top's clk_d4 flops, and the pclk flops alone.
set scan_chain_clocks {clk clk clk_d2 clk_d2 clk_d2 clk_d2 clk_d2 clk_d4 clk_d4 clk_d4 clk_d4 clk_d4 clk_d4 clk_d4 clk_d4 pclk}
# The trees take the partition's LVT buffer set, so that both levels' parts
# of every tree track each other across corners.
# The three line clocks reach the partitions' pins together, within about
# half the delay of one match buffer, from the clock gate of each tree.
set matched_trees {clk clk_d2 clk_d4}
set tree_roots {
  clk    u_clock_gen.u_gate_clk.u_cell
  clk_d2 u_clock_gen.u_gate_d2.u_cell
  clk_d4 u_clock_gen.u_gate_d4.u_cell
}
# The trunk runs up to 100 um between branch points toward the east
# partitions. Built with BUFx8 there from the placement's wire estimate, its
# routed stages came out up to 25% more loaded and took clk to 388 ps (run
# 042), so the trunk takes the two strong buffers and only the sink
# clusters take the whole set.
set cts_tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_match_buffer BUFx12f_ASAP7_75t_L  ;# fastest of the set; a BUFx4 took clk 22.6 ps later, past clk_d2 and to 381 ps of insertion (run 035)
# A clock that reaches the pins early moves hold inside the copies, which
# the partition's constraints budget for at up to 10.5 ps of clk ahead of
# clk_d2 at FF, about 16 ps at SS. A match buffer adds about 16 ps, so with
# 10 ps the loop overshot the slowest tree by 3.3 ps and took clk insertion
# past 380 ps at the ECO (run 042); 15 ps stays inside the budget.
set tree_match_tolerance 15     ;# ps at SS
set clock_ports {clk pclk}
set clock_pin_reach 20.0        ;# um from a clock pin to its tree's root, beyond which the pin gets a buffer
set clock_layers M6-M7
set clock_wire_layer M7
# Hold at FF came out at +0.9 ps in the flow with the flat block's 15 ps, and
# sign-off's extraction then missed the ODU4 inputs by 2 ps in mode shift.
set hold_margin 25
