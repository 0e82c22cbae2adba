# FLOORPLAN
# The partition is placed five times in the top, flipped (MX) in its north
# row, so its height is an even number of rows and its input edge (north
# as drawn) faces the spine. A square outline lets two rows with the spine
# and three columns with the west column and the east channel give the
# top's 3:2 core together.
set target_utilization 0.66     ;# above the top's 63%, which also spans its spine and channels
set placed_utilization_max 0.78 ;# room for the tree, hold buffers and repair
set height_ratio 1.0            ;# core height over width
# The outline is sized from the first synthesis of the partition (28,916
# cells), whose area counts its estimate of buffering at the ports.
set frozen_cell_area 5021.7     ;# um2, synthesis estimate of the layout
set frozen_macro_area 842.7     ;# um2, three register files

# Units in west to east order of the data flow. The registers of each unit
# are kept in its half, split in proportion to the register and macro area
# of each side. The status snapshot is left to follow its sources and pins.
set west_units {g_tributary* u_pair_engine*}
set east_units {g_lane*}

# Register file kinds along the south edge, west to east. A macro joins the
# first kind whose instance pattern it matches, and the first number in its
# name orders it within the kind. The ODU2 buffer and the first ODU0 buffer
# face each other across one pin channel, and the second ODU0 buffer stands
# back to back with the first, facing east.
set macro_kinds {
  odu2_buffer    {*pair_engine*}
  odu0_buffer    {*lane*}
}

# PINS
# Every signal and clock pin is on the north edge, in groups from west to
# east, each over a share of the edge that follows its pin count. The clock
# pins sit together near the middle, so that the three trees start at one
# place.
set pin_groups {
  tributaries {rst_clk opu4_* resid_r2* scan_in[0] scan_out[0]}
  pair_engine {rst_d2 count_* scan_in[1] scan_out[1]}
  status      {scan_en stat_*}
  clocks      {clk clk_d2 clk_d4}
  lanes       {rst_d4 upd_* cfg_* lane_* scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
}
set pin_sides [list north [concat {*}[dict values $pin_groups]]]

# REPAIR
# Repair may pick SLVT here. The ODU4 inputs reach the tributaries'
# accumulators through about 500 ps of logic after the top's register at
# the pin has taken its 150 ps, and the partition synthesizes with 2% SLVT,
# far below the share limit of 28%.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Timing repair rebuffered cfg_target[2] from its port net, past its port
# buffer, so the port nets are closed to repair once buffered.
set keep_port_nets 1

# POWER GRID
# The M8 straps are the supply pins, where the top's M9 mesh lands.
set supply_pin_layer M8
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}  ;# joins M6 to M8
set abstract_strap_layers {}

# SCAN
# One chain a port, each on one tree: chain 0 clk, chain 1 clk_d2, chains 2
# and 3 clk_d4.
set scan_chain_count 4
set scan_chain_clocks {clk clk_d2 clk_d4 clk_d4}
set scan_unscanned_clocks {}
set scan_apart_clocks {}
set scan_port_edge north

# CLOCK TREE
# The three trees are built from their pins to one matched insertion, which
# the partition's timing views carry and the top balances to.
set tree_clocks {clk clk_d2 clk_d4}
set clock_network_ports {}
set matched_trees {clk clk_d2 clk_d4}
set tree_match_buffer BUFx4_ASAP7_75t_L
set tree_match_tolerance 18     ;# ps, about half the delay of one match buffer with its wire
