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
# clocks, inside the copies and across their pins alike. Arrivals are read
# without derates, midway between early and late, as the tree reports read
# them.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set time [$path arrival]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
          set found $time
        }
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    lappend times $found
  }
  return [expr {0.5e12 * ([lindex $times 0] + [lindex $times 1])}]
}

proc launch_clock_pin {end} {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

unset_timing_derate
set line_clocks [lmap clock {clk clk_d2 clk_d4} {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
foreach launch $line_clocks {
  foreach capture $line_clocks {
    if {$launch eq $capture} {
      continue
    }
    # Path ends go stale at the next query, so their clock pins are kept.
    set pairs {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
      set launch_pin [launch_clock_pin $end]
      set clock_path [$end target_clk_path]
      if {$launch_pin eq "" || $clock_path eq "NULL"} {
        continue
      }
      lappend pairs [list [get_full_name $launch_pin] [get_full_name [$clock_path pin]]]
    }
    set worst 0.0
    set worst_end ""
    foreach pair $pairs {
      lassign $pair launch_name capture_name
      set skew [expr {[clock_arrival [get_pins $capture_name] $capture] - [clock_arrival [get_pins $launch_name] $launch]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_end $capture_name
      }
    }
    puts $out [format "skew %s %s %d %.1f %s" $launch $capture [llength $pairs] $worst $worst_end]
  }
}
close $out
