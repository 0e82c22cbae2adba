source [file join [file dirname [info script]] common.tcl]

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

# SCAN FLOPS BY CLOCK
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_name $clock_names [clock_pin $inst]]
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  dict lappend flops $clock [list $x $y $inst]
  if {[is_first_stage $inst $clock]} {
    dict set first_stages $inst 1
  }
}
set flop_count 0
dict for {clock members} $flops {
  incr flop_count [llength $members]
}

# CHAINS PER CLOCK
# Where the settings give each port's clock, chains follow them. Otherwise a
# clock that is asynchronous to the line gets one chain of its own, and the
# line clocks share the other chains by flop count, at least one a clock,
# largest remainders first.
set chain_counts [dict create]
set line_flops 0
set line_chains $scan_chain_count
dict for {clock members} $flops {
  if {$clock in $scan_apart_clocks} {
    dict set chain_counts $clock 1
    incr line_chains -1
  } else {
    incr line_flops [llength $members]
  }
}
set remainders {}
set assigned 0
dict for {clock members} $flops {
  if {$clock in $scan_apart_clocks} {
    continue
  }
  set share [expr {double($line_chains) * [llength $members] / $line_flops}]
  set count [expr {max(1, int(floor($share)))}]
  dict set chain_counts $clock $count
  incr assigned $count
  lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $line_chains} {
    break
  }
  dict incr chain_counts [lindex $item 0]
  incr assigned
}
if {[llength $scan_chain_clocks]} {
  set chain_counts [dict create]
  foreach clock $scan_chain_clocks {
    dict incr chain_counts $clock
  }
  dict for {clock members} $flops {
    if {![dict exists $chain_counts $clock]} {
      error "[llength $members] scan flops on $clock, which has no chain"
    }
  }
} elseif {$assigned != $line_chains} {
  error "$assigned line chains for [dict size $flops] clocks, $line_chains ports"
}

# ORDER BY LOCATION
# Each chain takes a vertical stripe of its clock's flops, runs along the
# stripe's west half away from the edge of the scan ports and back along its
# east half, so both ends lie beside the ports. Within a half, bands about
# one flop spacing high are crossed in alternate directions.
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

set chains {}
dict for {clock members} $flops {
  set count [dict get $chain_counts $clock]
  set by_x [lsort -real -index 0 $members]
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set outward [expr {$scan_port_edge eq "south"}]
    set order [concat [serpentine [lrange $stripe 0 $half-1] $outward] \
      [serpentine [lrange $stripe $half end] [expr {!$outward}]]]
    set insts [lmap member $order {lindex $member 2}]

    # The last flop drives scan_out, so it must not be a first stage.
    for {set last [expr {[llength $insts] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stages [lindex $insts $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain of $clock holds only synchronizer first stages"
    }
    set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
    set ends_x [expr {0.5 * ([lindex $order 0 0] + [lindex $order end 0])}]
    lappend chains [list $ends_x $clock $insts]
  }
}

# PORTS
# Where the settings give each port's clock, a clock's chains take its ports
# in west to east order of both. Otherwise line chains take the low scan
# ports in west to east order of both, and each asynchronous clock's chain
# one of the top ports, as the constraints expect.
proc port_x {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}]
}
set line_ports {}
for {set index 0} {$index < $line_chains} {incr index} {
  lappend line_ports [list [port_x "$scan_in_port\[$index\]"] $index]
}
set ordered [lsort -real -index 0 [lmap chain $chains {
  expr {[lindex $chain 1] in $scan_apart_clocks ? [continue] : $chain}
}]]
set ports [lsort -real -index 0 $line_ports]
set index $line_chains
foreach chain $chains {
  if {[lindex $chain 1] in $scan_apart_clocks} {
    lappend ordered $chain
    lappend ports [list 0 $index]
    incr index
  }
}
set chains $ordered

if {[llength $scan_chain_clocks]} {
  set chains [lsort -real -index 0 $chains]
  set ports {}
  foreach chain $chains {
    set clock [lindex $chain 1]
    set index [lsearch -exact $scan_chain_clocks $clock]
    lappend ports [list 0 $index]
    set scan_chain_clocks [lreplace $scan_chain_clocks $index $index ""]
  }
}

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
foreach chain $chains port $ports {
  lassign $chain ends_x clock insts
  set index [lindex $port 1]

  set net [port_net "$scan_in_port\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set tie_net [$out_bterm getNet]
  if {$tie_net ne "NULL"} {
    $out_bterm disconnect
    remove_unloaded $tie_net
  }
  $out_bterm connect $net
  puts [format "chain %2d %-8s %5d flops" $index $clock [llength $insts]]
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
