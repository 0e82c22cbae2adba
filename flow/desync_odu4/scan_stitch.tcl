source [file join [file dirname [info script]] .. common.tcl]

open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_names [clock_names_by_root]

proc clock_group {clock} {
  return [expr {$clock in $::scan_apart_clocks ? $clock : "line"}]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# A synchronizer's first stage samples a register of the other clock group
# directly, through buffers at most. The name pattern also catches one whose
# source is a port.
proc is_first_stage {inst clock} {
  if {[string match $::synchronizer_pattern [$inst getName]]} {
    return 1
  }
  set net [input_net $inst D]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source getMaster] ne "NULL" && [[$source getMaster] isSequential]} {
      set source_clock [clock_name $::clock_names [clock_pin $source]]
      return [expr {[clock_group $source_clock] ne [clock_group $clock]}]
    }
    if {![is_transparent $source]} {
      return 0
    }
    set net [input_net $source A]
  }
  return 0
}

# The tree of a clock pin goes by the clock that reaches it, so that the
# gated clk tree and the partitions' clk pins both count as clk.
proc pin_clock {iterm} {
  set clocks [get_property [sta::db_to_sta_pin $iterm] clocks]
  if {[llength $clocks] != 1} {
    return none
  }
  return [get_name [lindex $clocks 0]]
}

# Chain lengths of the partition, from its own chain list
set partition_chain_flops [dict create]
set file [open $partition_chain_file]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ \S+ (\d+)$} $line -> chain length]} {
    dict set partition_chain_flops $chain $length
  }
}
close $file

# SCAN FLOPS BY CLOCK
# Each member of a tree is {x y kind object weight}: a top flop, or one
# chain of a partition, entered at its scan input pin and counted by its
# flops.
set members_by_clock [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [pin_clock [clock_pin $inst]]
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  dict lappend members_by_clock $clock [list $x $y flop $inst 1]
  if {[is_first_stage $inst $clock]} {
    dict set first_stages $inst 1
  }
}

# PARTITION CHAINS
# A partition chain runs on the tree that feeds its clock pin, so it joins
# the top flops of that tree and a chain never changes tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  dict for {chain pin} $partition_chains {
    set clock [pin_clock [$inst findITerm $pin]]
    set iterm [$inst findITerm "$scan_in_port\[$chain\]"]
    set box [$iterm getBBox]
    set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
    dict lappend members_by_clock $clock [list $x $y block $iterm [dict get $partition_chain_flops $chain]]
  }
}

proc weight {members} {
  return [tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 4}]]
}

# CHAINS PER CLOCK
# The settings give each port pair its tree, which the constraints time it
# against.
set chain_counts [dict create]
foreach clock $scan_chain_clocks {
  dict incr chain_counts $clock
}
dict for {clock members} $members_by_clock {
  if {![dict exists $chain_counts $clock]} {
    error "[llength $members] scan stages on $clock, which has no chain"
  }
  if {[dict get $chain_counts $clock] > [llength $members]} {
    error "[dict get $chain_counts $clock] chains for the [llength $members] stages on $clock"
  }
}

# ORDER BY LOCATION
# Each chain takes a vertical stripe of its clock's members, of about equal
# flop count, runs north along the stripe's west half and back south along
# its east half, so both ends lie at the south edge beside the scan ports.
# Within a half, bands about one flop spacing high are crossed in alternate
# directions.
proc serpentine {members north} {
  if {[llength $members] == 0} {
    return {}
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {max(0.1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(0.1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max($::row_height, sqrt($width * $height / [llength $members]))}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach member $members {
    set index [expr {int(([lindex $member 1] - $y_min) / $band)}]
    set x [lindex $member 0]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $member]
  }
  set sorted [lsort -real -index 1 $keyed]
  set sorted [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Members split into count stripes of about equal weight, west to east
proc stripes {members count} {
  set by_x [lsort -real -index 0 $members]
  set total [weight $by_x]
  set result {}
  set stripe {}
  set done 0.0
  foreach member $by_x {
    lappend stripe $member
    set done [expr {$done + [lindex $member 4]}]
    if {[llength $result] < $count - 1 && $done >= $total * ([llength $result] + 1) / $count} {
      lappend result $stripe
      set stripe {}
    }
  }
  lappend result $stripe
  return [lmap stripe $result {expr {[llength $stripe] ? $stripe : [continue]}}]
}

set chains {}
dict for {clock members} $members_by_clock {
  foreach stripe [stripes $members [dict get $chain_counts $clock]] {
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 $half-1] 1] [serpentine [lrange $stripe $half end] 0]]

    set ends_x [expr {0.5 * ([lindex $order 0 0] + [lindex $order end 0])}]
    lappend chains [list $ends_x $clock $order]
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "[llength $chains] chains built for $scan_chain_count ports"
}


# PORTS
# The chains of each tree take its ports in west to east order.
proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::dbu}]]
}

set ordered {}
set ports {}
foreach clock [dict keys $chain_counts] {
  set indexes {}
  foreach port_clock $scan_chain_clocks index [lsearch -all $scan_chain_clocks *] {
    if {$port_clock eq $clock} {
      lappend indexes [list [lindex [port_location "$scan_in_port\[$index\]"] 0] $index]
    }
  }
  set own [lsort -real -index 0 [lmap chain $chains {expr {[lindex $chain 1] eq $clock ? $chain : [continue]}}]]
  lappend ordered {*}$own
  lappend ports {*}[lsort -real -index 0 $indexes]
}
set chains $ordered

# CHAIN ENDS
# The top flop of a chain nearest its scan input comes first and the one
# nearest its scan output last, so that neither port path crosses the die.
# The last must not be a synchronizer's first stage.
proc nearest {stages location skip} {
  lassign $location px py
  set best -1
  set distance 1e30
  foreach stage $stages position [lsearch -all $stages *] {
    lassign $stage x y kind object
    if {$kind ne "flop" || [dict exists $skip $object]} {
      continue
    }
    set here [expr {abs($x - $px) + abs($y - $py)}]
    if {$here < $distance} {
      set best $position
      set distance $here
    }
  }
  return $best
}

set ended {}
foreach chain $chains port $ports {
  lassign $chain ends_x clock stages
  set index [lindex $port 1]
  set last [nearest $stages [port_location "$scan_out_port\[$index\]"] $first_stages]
  if {$last >= 0} {
    set stage [lindex $stages $last]
    set stages [concat [lreplace $stages $last $last] [list $stage]]
  }
  set first [nearest [lrange $stages 0 end-1] [port_location "$scan_in_port\[$index\]"] {}]
  if {$first >= 0} {
    set stage [lindex $stages $first]
    set stages [concat [list $stage] [lreplace $stages $first $first]]
  }
  lappend ended [list $ends_x $clock $stages]
}
set chains $ended

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Drivers left without loads once a tie is replaced go too.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
# A partition's scan input comes tied low from the netlist, and its scan
# output unread.
proc block_output_net {iterm} {
  set output [block_scan_output $iterm]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$output getMTerm] getName]_scan"]
    $output connect $net
  }
  return $net
}

foreach chain $chains port $ports {
  lassign $chain ends_x clock stages
  set index [lindex $port 1]

  set net [port_net "$scan_in_port\[$index\]"]
  set flops 0
  set segments 0
  foreach stage $stages {
    lassign $stage x y kind object
    if {$kind eq "flop"} {
      [$object findITerm SI] connect $net
      set net [output_net $object]
      incr flops
    } else {
      set tie_net [$object getNet]
      if {$tie_net ne "NULL"} {
        $object disconnect
        remove_unloaded $tie_net
      }
      $object connect $net
      set net [block_output_net $object]
      incr segments
    }
  }

  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    $out_bterm disconnect
    remove_unloaded $tie_net
  }
  $out_bterm connect $net
  puts [format "chain %2d %-36s %5d top flops, %d partition chains" $index $clock $flops $segments]
}

# SCAN ENABLE TREE
# Loads are split by location into clusters, each driven by a buffer at its
# centre, level by level. The two lower levels take the full fanout. Above
# them clusters of a few buffers keep each net to a part of the die, until
# one buffer near the die centre remains, and a buffer at the port drives it.
# A port net that reached 32 buffers across the die gave them 0.94 ns of
# input slew at SS.
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}] \
               [expr {0.5 * ([$box yMin] + [$box yMax]) / $::dbu}]]
}

# Buffers and inverter pairs that placement repair put on the net go first,
# so that the tree is built from the flops alone.
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_transparent $inst]} {
      if {$inverted} {
        error "[$inst getName] sees scan enable inverted"
      }
      lappend loads $iterm
      continue
    }
    set inner [[$inst findITerm Y] getNet]
    lappend loads {*}[enable_loads $inner [expr {$inverted ^ [is_inverter $inst]}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
  }
  return $loads
}

# Buffer driving the given loads from its own net, fed from the port net
proc drive_loads {name master loads x y} {
  set buffer [odb::dbInst_create $::block $master "${name}_buf"]
  set net [odb::dbNet_create $::block $name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $::enable_net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::tree $buffer $net
  return $buffer
}

set enable_bterm [$block findBTerm $scan_enable_port]
set enable_net [$enable_bterm getNet]
set leaf_master [$db findMaster "${scan_enable_buffer}_ASAP7_75t_R"]
set top_master [$db findMaster "${scan_enable_top_buffer}_ASAP7_75t_R"]
set loads {}
foreach iterm [enable_loads $enable_net 0] {
  $iterm connect $enable_net
  lappend loads [concat [iterm_location $iterm] [list $iterm]]
}
puts "scan enable: [llength $loads] loads"

set level 0
set tree {}
while {[llength $loads] > 1} {
  set fanout [expr {$level < 2 ? $scan_enable_fanout : $scan_enable_top_fanout}]
  set master [expr {$level < 2 ? $leaf_master : $top_master}]
  set next {}
  set index 0
  foreach cluster [clusters $loads $fanout] {
    set x 0.0
    set y 0.0
    foreach load $cluster {
      set x [expr {$x + [lindex $load 0] / [llength $cluster]}]
      set y [expr {$y + [lindex $load 1] / [llength $cluster]}]
    }
    set buffer [drive_loads "scan_enable_${level}_$index" $master $cluster $x $y]
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set loads $next
  incr level
}

set port_box [$enable_bterm getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
set port_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
drive_loads scan_enable_port $top_master $loads $port_x $port_y

# Repair must keep the tree as built.
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect

save_stage scan_stitch 1
write_scan_chains "$build_dir/scan_chains.txt"
