# LIBRARIES
# The first library sets the units (ps, fF). Flavours are read in order of
# preference, and the register file comes last.
set lib_dir $::env(SYNTH_LIB_DIR)
foreach flavour $::env(SYNTH_FLAVOURS) {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Hardened blocks that the design instantiates stay black boxes, timed by
# the slow view of each.
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : ""}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
foreach lib $block_libs {
  read_liberty $lib
}

# Every flop must have a scan twin for the swap after the floorplan. The
# scan flops have QN only, so the Q flops are barred, and the scan flops
# themselves wait for that swap.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# The fractional drives are barred as in the layout's repair, because
# their dense pins crowd the lower metals.
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# SOURCES
# GROUPS keeps the RTL's default unless the build names another size.
set parameters {}
if {$::env(SYNTH_GROUPS) ne ""} {
  lappend parameters -parameter GROUPS=$::env(SYNTH_GROUPS)
}
foreach name $blocks {
  lappend parameters -blackbox $name
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_SOURCES)

# SETTINGS
# Registers keep their names and polarity, and none is removed for being
# constant or equal to another, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The three clock gates stay, the always-open clk gate included, so that the
# three trees start with the same cell. A partition has no gates of its own.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
foreach clock {clk clk_d2 clk_d4 pclk} {
  if {[llength [get_clocks -quiet $clock]]} {
    report_checks -to [get_clocks $clock] > $out/paths_$clock.txt
  }
}
report_check_types > $out/limits.txt
report_self_check > $out/self_check.txt

# Share of each flavour in the cell count
set cells [llength [get_cells -hierarchical *]]
set shares [open $out/flavours.txt w]
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  set count [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_$suffix" *]]
  puts $shares [format "%-5s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $shares

write_netlist $out/$::env(SYNTH_TOP).v
