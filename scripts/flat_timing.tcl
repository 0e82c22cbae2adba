# One mode at one corner of the top with every copy of its hardened block
# read as the block's own final netlist and parasitics.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# PARASITICS
# The top's own nets first, then each copy of the block under its instance
# path. Every copy must take the block's file.
read_spef $::env(FLAT_TOP_SPEF)
set copies [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $copies] == 0} {
  error "no copy of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# Port budgets count from the mean register arrival over both levels, as
# after the tree in the flow.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [get_clocks -quiet {clk clk_d2 clk_d4 pclk}]

# SLACK
set out [open $::env(FLAT_OUT) w]
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  set failing [llength [find_timing_paths -path_delay $min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max -1e-15]]
  puts $out [format "slack %s %.1f %.1f %d" $check [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
  report_checks -path_delay $min_max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > "[file rootname $::env(FLAT_OUT)]_$check.txt"
}

# CROSSING SKEW
# Capture minus launch clock arrival of every crossing path among the line
# clocks, inside the copies and across their pins alike.
set line_clocks [lmap clock {clk clk_d2 clk_d4} {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
foreach launch $line_clocks {
  foreach capture $line_clocks {
    if {$launch eq $capture} {
      continue
    }
    set worst 0.0
    set worst_end ""
    set pairs 0
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
      set skew [expr {[$path clk_skew] * 1e12}]
      incr pairs
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_end [get_full_name [$path pin]]
      }
    }
    puts $out [format "skew %s %s %d %.1f %s" $launch $capture $pairs $worst $worst_end]
  }
}
close $out
