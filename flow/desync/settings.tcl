# FLOORPLAN
set target_utilization 0.63
set placed_utilization_max 0.75  ;# room for the tree, hold buffers and repair
set aspect_ratio 1.5            ;# core width over height
# The outline was fixed at RTL freeze (commit 98d3abc) from that netlist's
# cells and macros at the target utilization. Later RTL changes are placed
# into the same outline, so its starting utilization is reported, not set.
set frozen_cell_area 12996.2    ;# um2
set frozen_macro_area 3089.9    ;# um2, eleven register files

# Macro kinds in west to east order of the data flow. A macro joins the
# first kind whose instance pattern it matches, and the first number in its
# name orders it within the kind.
set macro_kinds {
  odu2_buffer    {*pair_engine*}
  loop_context   {*loop_engine*}
  odu0_buffer    {*lane*}
}
set centre_kind loop_context    ;# each row is centred on this kind

set clock_gen_pattern {u_clock_gen.*}
set clock_gen_box {16.2 10.8}   ;# width and height from the south-west core corner

# PINS
set pin_corner_span 12.0        ;# clk and rst_n stay within this of the south-west corner
set pin_sides {
  west_corner {clk rst_n}
  west        {odu4_*}
  east        {lane_* freq_*}
  north       {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south       {test_mode scan_en scan_in* scan_out*}
}

# POWER GRID
# A mesh on M8 and M9 feeds the M5 and M6 straps, and the M9 straps are the
# block's supply pins.
set supply_pin_layer M9
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}  ;# under the M9 straps
set strap_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 1.0}
set cut_pitch_m8_m9 0.114
set abstract_strap_layers {M8}  ;# drawn into the abstract as obstructions below the pins

# SCAN
set scan_chain_count 16
set scan_unscanned_clocks {clk}     ;# divider registers on the ungated root belong to the clock network
set scan_apart_clocks {pclk}        ;# asynchronous to the line clocks
set scan_chain_clocks {}            ;# shared out by flop count
set scan_port_edge south

# CLOCK TREE
set tree_clocks {clk clk_d2 clk_d4 pclk}
set clock_network_ports {clk}   ;# registers straight on these ports belong to the clock network
set matched_trees {}            ;# the trees share one root and are balanced as they are built
