# Kit, timing and grid settings are shared with the flat block, and the top
# overrides what its hierarchy changes.
source [file join [file dirname [info script]] .. config.tcl]

# DESIGN
set design desync_odu4
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/desync_odu4"}]
set netlist_in [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/desync_odu4.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/desync_odu4_func.sdc"}]

# PARTITION
# Five copies of odu2_pair are timed and placed by the views that its own
# flow writes.
set partition_master odu2_pair
set partition_pattern {g_pair*u_odu2_pair}
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/odu2_pair/views"}]
set partition_lef $partition_views/odu2_pair.lef
set partition_libs [dict create SS $partition_views/odu2_pair_SS.lib FF $partition_views/odu2_pair_FF.lib]
set partition_rows {0 1 2 north 3 south loop south 4 south}
set partition_cell_area 3600.0   ;# um2, synthesized cells of one copy
set partition_macros 3           ;# register files in each copy

# FLOORPLAN
# The outline holds the cells and macros of both levels at the target
# utilization. Spine, west column and east channel are sized in the physical
# plan of the derivative.
set frozen_cell_area 2400.0      ;# um2, the top's own synthesized cells
set frozen_macro_area 561.8      ;# um2, two register files
set spine_height_min 21.6        ;# horizontal tracks for the signals of the widest cut
set west_column_min 16.2         ;# the clock generator box, and taps in every row
set east_channel_min 15.12       ;# taps in the channel rows beside the partitions
set west_density 0.5             ;# cell density that sizes the west column
set origin_step 0.432            ;# sites and M5 tracks both
set partition_gap 0.432          ;# between the obstructions of neighbouring copies
set partition_halo 1.08          ;# rows kept clear of partition edges

set macro_kinds {
  loop_context {*loop_engine*}
}

# Units of the west column, south-west corner first, and their share of the
# column's height is taken from their cell area.
set clock_gen_pattern {u_clock_gen.*}
set clock_gen_box {16.2 10.8}
set front_pattern {u_odu4_front.*}
set apb_pattern {u_apb_regs.*}
set loop_patterns {u_loop_engine_* u_freq_mux.*}

# Top registers that belong at a partition's pins: the last OPU4 pipeline
# stage, the count holding and residue registers, the update decode and
# the reset replicas. %p is the partition index.
set boundary_patterns {
  {g_pair\[%p\].*}
  {u_clock_gen.part_rst_*\[%p\]*}
}

# PINS
set pin_corner_span 12.0
set pin_sides {
  west_corner {clk rst_n}
  west        {odu4_*}
  east        {lane_* freq_*}
  north       {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  south       {test_mode scan_en scan_in* scan_out*}
}
