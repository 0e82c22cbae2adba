# Stages from the clock tree on time setup at SS and hold at FF in one
# session. The register file has a typical view only, so the same file
# serves both corners under its wider derate.
proc open_corners {stage} {
  read_db [stage_db $stage]
  define_corners {*}$::corners
  foreach lib $::slow_libs {
    read_liberty -corner SS $lib
  }
  read_liberty -corner SS $::macro_lib
  foreach lib [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}] {
    read_liberty -corner FF $lib
  }
  read_liberty -corner FF $::macro_lib
  foreach corner $::corners {
    foreach lib [hardened_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_constraints
}

# Clocks propagated through the built trees, with the port budgets taken
# again from the mean register arrival.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_func
  set_propagated_clock [get_clocks $::tree_clocks]
}

# Clock arrival at a register clock pin, midway between early and late, in
# ps, as {clock arrival}; derates are off while the trees are measured.
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Mean clock arrival of each matched tree at its registers, derates off
proc mean_insertions {scene} {
  unset_timing_derate
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set found [pin_arrival $pin $scene]
    if {$found eq ""} {
      continue
    }
    lassign $found clock time
    if {$clock in $::matched_trees} {
      dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
      dict incr counts $clock
    }
  }
  read_tree_constraints
  return [dict map {clock sum} $sums {expr {$sum / [dict get $counts $clock]}}]
}

# Registers on an ungated clock port of the clock network (in desync the
# divider and the reset synchronizer on clk) are reported apart from their
# domain.
proc tree_group {pin clock} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string range [clock_root $iterm] 5 end] in $::clock_network_ports} {
    return clk_root
  }
  return $clock
}

# Clock pin of the register that a path starts or ends at, empty at a port
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return ""
}

proc report_trees {stage {name clock_trees.txt}} {
  unset_timing_derate
  set out [open [report_file $stage $name] w]
  puts $out [format "%-6s %-8s %7s %9s %9s %9s %9s %9s" scene clock sinks min_ps mean_ps max_ps spread_ps macro_ps]
  set arrivals [dict create]
  foreach scene $::corners {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
      set found [pin_arrival $pin $scene]
      if {$found eq ""} {
        continue
      }
      lassign $found clock time
      dict set arrivals $scene [get_full_name $pin] $time
      set group [tree_group $pin $clock]
      dict lappend groups $group $time
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        dict lappend groups "$group macro" $time
      }
    }
    foreach group [concat $::tree_clocks clk_root] {
      if {![dict exists $groups $group]} {
        continue
      }
      set times [lsort -real [dict get $groups $group]]
      set macro_max ""
      if {[dict exists $groups "$group macro"]} {
        set macro_max [format %.1f [tcl::mathfunc::max {*}[dict get $groups "$group macro"]]]
      }
      set line [format "%-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9s" $scene $group [llength $times] \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] $macro_max]
      puts $out $line
      puts $line
    }
  }

  # Crossings among the line clocks, launch against capture register
  puts $out ""
  puts $out [format "%-6s %-8s %-8s %7s %12s %12s" scene launch capture pairs worst_ps worst_end]
  set line_clocks {clk clk_d2 clk_d4}
  foreach scene $::corners {
    set times [dict get $arrivals $scene]
    foreach launch $line_clocks {
      foreach capture $line_clocks {
        if {$launch eq $capture} {
          continue
        }
        set pairs [dict create]
        foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -scenes $scene \
                          -path_delay max -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
          set start [register_clock_pin [get_property $path startpoint]]
          set end [register_clock_pin [get_property $path endpoint]]
          if {![dict exists $times $start] || ![dict exists $times $end]} {
            continue
          }
          dict set pairs "$start $end" [expr {[dict get $times $end] - [dict get $times $start]}]
        }
        if {[dict size $pairs] == 0} {
          continue
        }
        set worst 0.0
        set worst_pair ""
        dict for {pair skew} $pairs {
          if {abs($skew) >= abs($worst)} {
            set worst $skew
            set worst_pair $pair
          }
        }
        set line [format "%-6s %-8s %-8s %7d %12.1f %s" $scene $launch $capture [dict size $pairs] $worst [lindex $worst_pair 1]]
        puts $out $line
        puts $line
      }
    }
  }
  close $out
  read_tree_constraints
}

# Worst hold slack and failing ends at each corner
proc report_hold_by_scene {file} {
  set out [open $file w]
  puts $out [format "%-6s %12s %12s %8s" scene worst_ps tns_ps failing]
  foreach scene $::corners {
    set worst [lindex [lsort -real [lmap path [find_timing_paths -path_delay min -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {expr {[$path slack] * 1e12}}]] 0]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$path slack] * 1e12}]
      incr failing
    }
    set line [format "%-6s %12.1f %12.1f %8d" $scene $worst $total $failing]
    puts $out $line
    puts $line
  }
  close $out
}
