# FLOORPLAN
# The partition stands five times in one row of the top, upright (R0), over
# the top's spine along the south core edge. Its pin edge is therefore the
# south edge. It has no pin ring: its core reaches its boundary less two
# rows, which keep its rails and straps clear of the top's wires. The
# height is an even number of rows, so every copy starts on a row of the
# same orientation as the top's.
# The starting density is the highest at which the partition alone routed
# with no overflow and no router marker and met setup at SS and hold at FF
# through hold repair and detailed routing (the physical plan of the
# derivative gives each density tried).
set target_utilization 0.80     ;# cells and register files of the netlist over the core
set placed_utilization_max 0.93 ;# repair at placement took the partition from 81% to 91%
set core_margin 0.54            ;# two rows, a multiple of the site
# The outline is sized from the synthesized cells and register files, the
# same figures by which the top counts each copy.
set frozen_cell_area 4196.1     ;# um2, synthesized cells
set frozen_macro_area 842.7     ;# um2, three register files

# The aspect is the one at which the west column, five copies and the east
# channel across, and a copy over the spine, make the top's core 3:2. These
# are the top's own widths, as its settings give them.
set top_aspect_ratio 1.5
set top_copies 5
set top_west_column 24.624      ;# register file, its halo and a tapped row
set top_east_channel 0.0
set top_spine_height 26.46
set top_partition_gap 0.432
set top_origin_step 0.432

# Register file kinds in one column along the east core edge, south to
# north, all R0 with their pin edges facing west into the logic. A macro
# joins the first kind whose instance pattern it matches, and the first
# number in its name orders it within the kind. The ODU2 buffer stands at
# the south core edge beside the pair engine, and the two ODU0 buffers
# stack at the north core edge beside the lanes.
set macro_column east
set macro_kinds {
  odu2_buffer    {*pair_engine*}
  odu0_buffer    {*lane*}
}

# PINS
# Every signal and clock pin is on the south edge west of the register file
# column, in groups from west to east, each over a share of the edge that
# follows its pin count. The clock pins sit together near the middle, so
# that the three trees start at one place.
set pin_groups {
  tributaries {rst_clk opu4_* resid_r2* scan_in[0] scan_out[0]}
  pair_engine {rst_d2 count_* scan_in[1] scan_out[1]}
  status      {scan_en stat_*}
  clocks      {clk clk_d2 clk_d4}
  lanes       {rst_d4 upd_* cfg_* lane_* scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
}
set pin_sides [list south [concat {*}[dict values $pin_groups]]]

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
# The M7 straps join M6 to M8. Their offset puts a VSS strap (37.0 um) and
# a VDD strap (42.4 um) over the register file column, which starts 36.45 um
# from the die's west edge. With the column's VSS fed only from the strap
# west of it, the ODU2 buffer's VSS pins dropped 1.68% against the 1.5%
# share of the partition.
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 4.06}
set abstract_strap_layers {}

# SCAN
# One chain a port, each on one tree: chain 0 clk, chain 1 clk_d2, chains 2
# and 3 clk_d4.
set scan_chain_count 4
set scan_chain_clocks {clk clk_d2 clk_d4 clk_d4}
set scan_unscanned_clocks {}
set scan_apart_clocks {}
set scan_port_edge south

# CLOCK TREE
# The three trees are built from their pins to one matched insertion, which
# the partition's timing views carry and the top balances to.
set tree_clocks {clk clk_d2 clk_d4}
set clock_network_ports {}
set matched_trees {clk clk_d2 clk_d4}
set tree_match_buffer BUFx4_ASAP7_75t_L
set tree_match_tolerance 18     ;# ps, about half the delay of one match buffer with its wire
