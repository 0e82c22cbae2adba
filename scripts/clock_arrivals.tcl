source [file join [file dirname [info script]] .. flow config.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_arrivals: $name is not set"
  }
  return $default
}

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE func]
set sdc [setting CHECK_SDC]
set out_dir [setting CHECK_OUT]
set crossing_clocks [setting CHECK_CROSSING_CLOCKS {clk clk_d2 clk_d4}]
file mkdir $out_dir
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting CHECK_THREADS 4]
}

# LIBRARIES
# Only the slow corner is named in the flow settings. The fast files differ
# in the corner field alone, and the register file has one typical view.
switch -- $corner {
  SS { set libs $slow_libs }
  FF { set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] }
  default { error "clock_arrivals: corner $corner is neither SS nor FF" }
}
foreach lib $libs {
  if {![file exists $lib]} {
    error "clock_arrivals: missing $lib"
  }
  read_liberty $lib
}
read_liberty $macro_lib

# DESIGN
# A layout comes as DEF, which the layout tool and OpenROAD both read. A
# hierarchy comes as the final netlists of its levels, each hardened block
# read as a module of its own, so its registers are reached through its
# clock pins. A bare netlist (the test cases) is timed without wires.
set parasitics none
set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}]
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $::env(CHECK_DEF)
} else {
  foreach block $blocks {
    read_verilog [lindex $block 1]
  }
  read_verilog [setting CHECK_NETLIST]
  link_design [setting CHECK_TOP]
}

# Instances of the hardened blocks, by their paths
set block_copies {}
foreach block $blocks {
  set copies [get_cells -quiet -hierarchical -filter "ref_name == [lindex $block 0]" *]
  if {[llength $copies] == 0} {
    error "clock_arrivals: no instance of [lindex $block 0] in [setting CHECK_TOP]"
  }
  foreach copy $copies {
    lappend block_copies [list [get_full_name $copy] [lindex $block 2] $copy]
  }
}

# CONSTRAINTS
# Limits on clock-path slew are noted as the constraints set them, then
# passed on unchanged.
set slew_limits {}
rename set_max_transition clock_check_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] == 2 && ("-data_path" ni $args || "-clock_path" in $args)} {
    lassign $words value objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      lappend ::slew_limits [list [get_name $clock] $value]
    }
  }
  uplevel 1 [list clock_check_set_max_transition {*}$args]
}
read_sdc $sdc
rename set_max_transition {}
rename clock_check_set_max_transition set_max_transition

# The targets are tree figures, so arrivals are read without the derates
# that the constraints add for timing.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
# A routed layout is timed with the flow's SPEF, or extracted here when the
# flow wrote none. A placed one gets the flow's wire estimate.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
  foreach copy $block_copies {
    lassign $copy path spef
    if {$spef eq ""} {
      error "clock_arrivals: no parasitics for $path"
    }
    read_spef -path $path $spef
  }
  if {[llength $block_copies] > 0} {
    append parasitics " and [lsort -unique [lmap copy $block_copies {lindex $copy 1}]] in [llength $block_copies] copies"
  }
} elseif {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The extractor keeps its results to itself, so they go through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/extracted.spef
    read_spef $out_dir/extracted.spef
    file delete $out_dir/extracted.spef
    set parasitics extracted
  } else {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics estimated
  }
}

# Every net that drives a load must carry parasitics. Outputs left open (the
# spare outputs of adders) have none and need none.
if {$parasitics ne "none" && $parasitics ne "estimated"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $annotation \n] {
    set name [lindex $line 0]
    if {[llength $line] == 0 || [string match Found* $line]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "clock_arrivals: cannot read '$line' of the parasitic annotation"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "clock_arrivals: [llength $missing] loaded nets have no parasitics, [lindex $missing 0] first"
  }
}
report_worst_slack -max

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Late and early arrival of the rising edge of clock at pin, and the pins of
# the late path back to the clock's source, in seconds. The falling edge can
# be asked for instead.
proc rise_arrival {pin clock {pin_edge rise}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator $pin_edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      if {![dict exists $found $side] || ($side eq "max" ? $time > [lindex [dict get $found $side] 0] \
                                                        : $time < [lindex [dict get $found $side] 0])} {
        dict set found $side [list $time [$path pins]]
      }
    }
    $paths finish
  }
  if {![dict exists $found max] || ![dict exists $found min]} {
    return {}
  }
  return [list [lindex [dict get $found max] 0] [lindex [dict get $found min] 0] [lindex [dict get $found max] 1]]
}

proc is_clock_gate {pin} {
  set inst [$pin instance]
  return [expr {$inst ne "NULL" && [string match ICG* [get_property $inst ref_name]]}]
}

# Hardened block copy that holds a pin, or empty for the level around them
proc block_of {name} {
  foreach copy $::block_copies {
    set path [lindex $copy 0]
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return ""
}

# Each capture register of a path from launch to capture, and the registers
# in the fan-in cone of its data pin. With through pins, only paths through
# them are taken, and only starts in another block than the capture.
proc register_pairs {launch capture {through {}}} {
  set options [list -to [get_clocks $capture] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e30]
  # A search from a clock through hierarchical pins finds no path, so there
  # the launch clock is judged at the starts alone, as for every pair.
  if {[llength $through] > 0} {
    lappend options -through $through
  } else {
    lappend options -from [get_clocks $launch]
  }
  # Path ends go stale at the next query, so only their pin names are kept.
  set data_pins {}
  foreach end [find_timing_paths {*}$options] {
    if {![[$end pin] is_top_level_port]} {
      set clock_path [$end target_clk_path]
      lappend data_pins [list [get_full_name [$end pin]] \
                           [expr {$clock_path eq "NULL" ? "" : [get_full_name [$clock_path pin]]}]]
    }
  }
  set found {}
  foreach item $data_pins {
    lassign $item data_name target_pin
    set data_pin [get_pins $data_name]
    set capture_pins {}
    foreach pin [get_pins -of_objects [$data_pin instance] -filter "direction == input"] {
      if {[sta::is_clock $pin] && $capture in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend capture_pins [get_full_name $pin]
      }
    }
    # A macro has a clock pin for each port, and the path names the one.
    if {[llength $capture_pins] > 1 && $target_pin in $capture_pins} {
      set capture_pins [list $target_pin]
    }
    if {[llength $capture_pins] != 1} {
      error "clock_arrivals: $data_name has [llength $capture_pins] clock pins of $capture"
    }
    set capture_block [block_of $data_name]
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        continue
      }
      set start_name [get_full_name $start]
      if {[llength $through] > 0 && [block_of $start_name] eq $capture_block} {
        continue
      }
      lappend found [list $start_name [lindex $capture_pins 0] $launch $capture]
    }
  }
  return $found
}

# CROSSINGS
# Every path between two line clocks, in either level and across block pins
set candidates {}
set present [lmap clock [all_clocks] {get_name $clock}]
foreach launch $crossing_clocks {
  foreach capture $crossing_clocks {
    if {$launch ne $capture && $launch in $present && $capture in $present} {
      lappend candidates {*}[register_pairs $launch $capture]
    }
  }
}

# BOUNDARY PATHS
# Paths of one line clock between a hardened block and the level around it,
# through any pin of a copy. Crossings among them are in the list above.
set boundary_candidates {}
set copy_pins {}
foreach copy $block_copies {
  lappend copy_pins {*}[get_pins -of_objects [lindex $copy 2]]
}
if {[llength $copy_pins] > 0} {
  foreach clock $crossing_clocks {
    if {$clock in $present} {
      set found [register_pairs $clock $clock $copy_pins]
      puts "clock_arrivals: [llength $found] $clock paths through [llength $copy_pins] pins of [llength $block_copies] block copies"
      lappend boundary_candidates {*}$found
    }
  }
}

# SOURCES
# Each clock's arrivals count from the port that feeds it. A generated clock
# starts at its gate, so its path is followed on through the gate's clock
# input to the master's port.
set tree_pins [dict create]
set source_pin [dict create]
set source_master [dict create]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      dict set source_pin $name $source
      dict set source_master $name $name
      continue
    }
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      if {![sta::is_clock $input]} {
        continue
      }
      foreach master [get_property $input clocks] {
        set arrival [rise_arrival $input [get_name $master]]
        if {$arrival eq ""} {
          continue
        }
        set pins [lindex $arrival 2]
        if {![[lindex $pins end] is_top_level_port]} {
          error "clock_arrivals: $name is not fed from a port"
        }
        dict set source_pin $name [lindex $pins end]
        dict set source_master $name [get_name $master]
        foreach tree_pin $pins {
          dict set tree_pins [get_full_name $tree_pin] $tree_pin
        }
      }
    }
  }
  if {![dict exists $source_pin $name]} {
    error "clock_arrivals: no port found for $name"
  }
}

set port_arrival [dict create]
dict for {name pin} $source_pin {
  set arrival [rise_arrival $pin [dict get $source_master $name]]
  if {$arrival eq ""} {
    error "clock_arrivals: no arrival at port [get_full_name $pin] of $name"
  }
  dict set port_arrival $name [lindex $arrival 0]
}

# SINKS
# A sink is a register or macro clock pin. Registers that drive a clock (the
# gates) belong to the tree. Where a clock reaches some of its sinks through
# a gate, the sinks that it reaches through none hang on the ungated root and
# are reported apart.
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling] > 0} {
  error "clock_arrivals: falling-edge registers are not measured ([get_full_name [lindex $falling 0]] and [expr {[llength $falling] - 1}] more)"
}
set sinks {}
set falling_only 0
set sink_clock [dict create]
set gated_clocks [dict create]
set sink_pins [all_registers -clock_pins]
foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro_master" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sink_pins $pin
    }
  }
}
foreach pin [lsort -unique $sink_pins] {
  set inst [$pin instance]
  set drives_clock 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set kind [expr {[get_property $inst ref_name] eq $macro_master ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set arrival [rise_arrival $pin $name]
    if {$arrival eq "" && $mode ne "func"} {
      # The timer passes no rising edge through a clock gate that its test
      # enable holds open, so in the test modes only the falling edge shows
      # the tree. Arrivals are judged in mode func alone.
      set arrival [rise_arrival $pin $name fall]
      if {$arrival ne ""} {
        foreach tree_pin [lindex $arrival 2] {
          dict set tree_pins [get_full_name $tree_pin] $tree_pin
        }
        incr falling_only
        continue
      }
    }
    if {$arrival eq ""} {
      error "clock_arrivals: no $name arrival at [get_full_name $pin]"
    }
    lassign $arrival late early pins
    set gated [expr {$name ne [dict get $source_master $name]}]
    foreach tree_pin $pins {
      dict set tree_pins [get_full_name $tree_pin] $tree_pin
      if {[is_clock_gate $tree_pin] && $tree_pin ne $pin} {
        set gated 1
      }
    }
    if {$gated} {
      dict set gated_clocks $name 1
    }
    set base [dict get $port_arrival $name]
    dict lappend sink_clock [get_full_name $pin] $name
    lappend sinks [list [get_full_name $pin] $name $kind $gated [ps [expr {$late - $base}]] [ps [expr {$early - $base}]]]
  }
}

set sink_file [open $out_dir/sinks.tsv w]
puts $sink_file "# corner $corner mode $mode parasitics $parasitics"
puts $sink_file "# pin clock kind late_ps early_ps, counted from the clock's port"
foreach sink $sinks {
  lassign $sink pin name kind gated late early
  if {!$gated && [dict exists $gated_clocks $name]} {
    set kind root
  }
  puts $sink_file [join [list $pin $name $kind $late $early] \t]
}
close $sink_file
puts "clock_arrivals: [llength $sinks] sinks at $corner in mode $mode, parasitics $parasitics"
if {$falling_only > 0} {
  puts "clock_arrivals: $falling_only sinks with a falling edge only, read for the tree's pins"
}

# TREE SLEW
# Every pin on a clock path, from the port through buffers and gates to the
# sinks, with the worst of its rising and falling slew.
set tree_file [open $out_dir/tree.tsv w]
puts $tree_file "# pin clocks slew_ps"
dict for {name pin} $tree_pins {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $tree_file [join [list $name [join $clocks ,] [format %.2f [get_property $pin slew_max]]] \t]
}
close $tree_file

set limit_file [open $out_dir/slew_limits.tsv w]
puts $limit_file "# clock limit_ps, as the constraints set them on clock paths"
foreach limit $slew_limits {
  puts $limit_file [join $limit \t]
}
close $limit_file

set pair_file [open $out_dir/pairs.tsv w]
puts $pair_file "# launch_pin capture_pin launch_clock capture_clock"
set pair_count 0
foreach candidate $candidates {
  lassign $candidate start_name capture_pin launch capture
  if {[dict exists $sink_clock $start_name] && $launch in [dict get $sink_clock $start_name]} {
    puts $pair_file [join $candidate \t]
    incr pair_count
  }
}
close $pair_file
puts "clock_arrivals: $pair_count crossing pairs"

set copy_file [open $out_dir/copies.tsv w]
puts $copy_file "# path module, of each hardened block copy"
foreach copy $block_copies {
  puts $copy_file [join [list [lindex $copy 0] [get_property [lindex $copy 2] ref_name]] \t]
}
close $copy_file

set boundary_file [open $out_dir/boundary.tsv w]
puts $boundary_file "# launch_pin capture_pin launch_clock capture_clock, one clock across block pins"
set boundary_count 0
foreach candidate [lsort -unique $boundary_candidates] {
  lassign $candidate start_name capture_pin launch capture
  if {[dict exists $sink_clock $start_name] && $launch in [dict get $sink_clock $start_name]} {
    puts $boundary_file [join $candidate \t]
    incr boundary_count
  }
}
close $boundary_file
puts "clock_arrivals: $boundary_count boundary pairs of one clock"
