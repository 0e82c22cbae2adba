source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

proc stage_db {stage} {
  return "$::build_dir/$stage/$::design.odb"
}

proc read_timing_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::macro_lib
  foreach lib [hardened_libs SS] {
    read_liberty $lib
  }
}

# Timing views of the hardened blocks that a level instantiates, at a corner
proc hardened_libs {corner} {
  if {![info exists ::hardened_libs]} {
    return {}
  }
  return [dict get $::hardened_libs $corner]
}

# Constraints, derates and wire values that every stage times with
proc read_constraints {} {
  read_sdc $::sdc_func
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]

  # The macro has a typical view only, so its own delays get the wider derate.
  set macro_cells [get_lib_cells */$::macro_master]
  set_timing_derate -cell_delay -early [expr {1.0 - $::typical_only_derate}] $macro_cells
  set_timing_derate -cell_delay -late [expr {1.0 + $::typical_only_derate}] $macro_cells

  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

proc open_stage {stage} {
  read_db [stage_db $stage]
  read_timing_libs
  read_constraints
}

proc save_stage {stage {netlist 0}} {
  file mkdir "$::build_dir/$stage"
  write_db [stage_db $stage]
  if {$netlist} {
    write_verilog "$::build_dir/$stage/$::design.v"
  }
}

proc report_file {stage name} {
  file mkdir "$::build_dir/$stage/reports"
  return "$::build_dir/$stage/reports/$name"
}

# Worst setup slack and total negative slack of each capturing clock, in ps
proc report_slack_by_clock {file} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
    set clock [$path endpoint_clock]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $worst $name]} {
      dict set worst $name $slack
      dict set total $name 0.0
    }
    if {$slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  set out [open $file w]
  puts $out [format "%-10s %12s %12s" clock worst_ps tns_ps]
  foreach name [lsort [dict keys $worst]] {
    set line [format "%-10s %12.1f %12.1f" $name [dict get $worst $name] [dict get $total $name]]
    puts $out $line
    puts $line
  }
  close $out
}

proc report_stage_timing {stage} {
  report_slack_by_clock [report_file $stage slack_by_clock.txt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [report_file $stage worst_paths.txt]
  report_design_area > [report_file $stage area.txt]
  report_design_area
}

# CLOCK TREES
proc is_inverter {inst} {
  return [string match {*INV*} [[$inst getMaster] getName]]
}

proc is_transparent {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $master] || [string match {HB*} $master] || [is_inverter $inst]}]
}

# A register's tree is the gate or port that its clock pin hangs on,
# looking back through buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return "port:[[lindex $bterms 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {![is_transparent $inst]} {
      return "inst:[$inst getName]"
    }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return "none"
}

# Clock names by tree, from the sources of the constraints' clocks
proc clock_names_by_root {} {
  set names [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[string first / $name] < 0} {
        dict set names "port:$name" [get_name $clock]
      } else {
        dict set names "inst:[string range $name 0 [string last / $name]-1]" [get_name $clock]
      }
    }
  }
  return $names
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_name {names clock_iterm} {
  set root [clock_root $clock_iterm]
  if {[dict exists $names $root]} {
    return [dict get $names $root]
  }
  return $root
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and inverters,
# so that the list follows whatever repair has put between the flops.
proc next_scan_stage {net out_port} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverters
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[[$inst getMaster] isBlock] && [block_scan_output $iterm] ne "NULL"} {
        lappend found [list block $iterm $inverters]
      } elseif {[is_transparent $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverters + [is_inverter $inst]}]]
      }
    }
  }
  if {[llength $found] != 1} {
    return [list none NULL 0]
  }
  return [lindex $found 0]
}

# A hardened block's scan input pin leads to the scan output of the same
# chain, whose stages the block's own list gives.
proc block_scan_output {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {![regexp [format {^%s\[(\d+)\]$} $::scan_in_port] $pin -> chain]} {
    return "NULL"
  }
  return [[$iterm getInst] findITerm "$::scan_out_port\[$chain\]"]
}

proc write_scan_chains {file} {
  set block [ord::get_db_block]
  set names [clock_names_by_root]
  set out [open $file w]
  puts $out "# chain scan_in scan_out clock length, then each stage with the inverters"
  puts $out "# ahead of it, not counting the QN of the flop before; a hardened block's"
  puts $out "# chain stands as its scan input pin"
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set in_name "$::scan_in_port\[$index\]"
    set net [[$block findBTerm $in_name] getNet]
    set stages {}
    set clocks {}
    set out_name "$::scan_out_port\[$index\]"
    while {1} {
      lassign [next_scan_stage $net $out_name] kind stage inverters
      if {$kind eq "none"} {
        error "chain $index breaks after [llength $stages] flops"
      }
      if {$kind eq "port"} {
        lappend stages [list $inverters $out_name]
        break
      }
      if {$kind eq "block"} {
        set name "[[$stage getInst] getName]/[[$stage getMTerm] getName]"
        lappend stages [list $inverters [string map {\\ {}} $name]]
        set net [[block_scan_output $stage] getNet]
        continue
      }
      lappend stages [list $inverters [string map {\\ {}} [$stage getName]]]
      dict set clocks [clock_name $names [clock_pin $stage]] 1
      set net [[$stage findITerm QN] getNet]
    }
    puts $out "chain $index $in_name $out_name [join [dict keys $clocks] ,] [expr {[llength $stages] - 1}]"
    foreach stage $stages {
      puts $out "  [lindex $stage 0] [lindex $stage 1]"
    }
  }
  close $out
}

# STAGE SUMMARY
# summary.tsv holds one item a line (check, item, value) under the names
# that sign-off gives them, so that one row of signoff/pending covers both.
# Router markers and wiring faults are counts, slack is in ps.
proc worst_slack {delay scene} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1] {expr {[$path slack] * 1e12}}]
  if {[llength $slacks] == 0} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Signal nets with two pins or more and no wire at all
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc write_summary {stage drc_report wiring_faults} {
  set markers [dict create]
  set file [open $drc_report]
  set rule ""
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> found]} {
      set rule [string trim $found]
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr markers "rules/$rule/$layer"
    }
  }
  close $file

  set out [open "$::build_dir/$stage/summary.tsv" w]
  if {[dict size $markers] == 0} {
    puts $out "routing\trules\t0"
  }
  dict for {item count} $markers {
    puts $out "routing\t$item\t$count"
  }
  puts $out "routing\twiring\t$wiring_faults"
  puts $out "routing\tunrouted\t[unrouted_nets]"
  puts $out "slack\tsetup/func/[lindex $::corners 0]\t[worst_slack max [lindex $::corners 0]]"
  foreach scene $::corners {
    puts $out "slack\thold/func/$scene\t[worst_slack min $scene]"
  }
  close $out
}
