source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. trees.tcl]

# START DATABASE
# The routed database of the release, timed as its own last stage times it
read_db $::env(ECO_START)
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner SS $lib
}
read_liberty -corner SS $macro_lib
foreach lib [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}] {
  read_liberty -corner FF $lib
}
read_liberty -corner FF $macro_lib
foreach corner $corners {
  foreach lib [hardened_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_constraints
read_tree_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every start cell with its place and status, held to the end. Fill comes
# out for the change and goes back at the end.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# PATCH
# The patch names cells and nets as the database does. Every net that it
# touches is routed again.
set new_cells {}
set touched_nets [dict create]

proc eco_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched_nets $name 1
}

proc eco_inst {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master for $name"
  }
  lappend ::new_cells [odb::dbInst_create $::block $cell $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_connect {inst pin net} {
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "no net $net"
  }
  [[find_inst $inst] findITerm $pin] connect $found
  dict set ::touched_nets $net 1
}

proc eco_disconnect {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
  $iterm disconnect
}

set removed_cells {}
proc eco_remove {inst} {
  set found [find_inst $inst]
  foreach iterm [$found getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  lappend ::removed_cells [list $inst [[$found getMaster] getName]]
  odb::dbInst_destroy $found
}

set flop_clocks [dict create]
proc eco_clock {inst clock} {
  dict set ::flop_clocks $inst $clock
}

source $::env(ECO_PATCH)

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
global_connect
puts "patch: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets touched"

set origin [dict create]
foreach inst $new_cells {
  dict set origin [$inst getName] [expr {[[$inst getMaster] isSequential] ? "flop" : "logic"}]
}
set new_flops [lmap inst $new_cells {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]
foreach inst $new_flops {
  if {![dict exists $flop_clocks [$inst getName]]} {
    error "new flop [$inst getName] has no clock in the patch"
  }
}

# PLACEMENT TARGETS
# A new cell goes to the mean place of the cells on its nets, old cells
# fixed and new ones moving, over a few rounds. Nets of many pins (resets,
# write data, strobes) pull toward no place and are left out.
set attract_pins_max 24
set allowed_spine_x 129.0       ;# the spine's west half
set allowed_spine_y 18.9        ;# below the upper band, where global routing is full
set allowed_column_x 27.5       ;# the west column, beside the partitions

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::dbu}]]
}

proc is_new {inst} {
  return [expr {![dict exists $::start_cells [$inst getName]]}]
}

proc signal_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
      continue
    }
    if {[llength [$net getITerms]] > $::attract_pins_max} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend result $other_inst
      }
    }
  }
  return $result
}

proc clamp {x y} {
  if {$x <= $::allowed_column_x || ($x <= $::allowed_spine_x && $y <= $::allowed_spine_y)} {
    return [list $x $y]
  }
  set core [$::block getCoreArea]
  set low [expr {[$core yMin] / double($::dbu) + $::row_height}]
  set to_spine [list [expr {min($x, $::allowed_spine_x)}] [expr {max($low, min($y, $::allowed_spine_y))}]]
  set to_column [list $::allowed_column_x $y]
  set spine_distance [expr {abs($x - [lindex $to_spine 0]) + abs($y - [lindex $to_spine 1])}]
  set column_distance [expr {abs($x - $::allowed_column_x)}]
  return [expr {$spine_distance <= $column_distance ? $to_spine : $to_column}]
}

set neighbours [dict create]
set targets [dict create]
foreach inst $new_cells {
  set list [signal_neighbours $inst]
  dict set neighbours $inst $list
  set old [lmap other $list {expr {[is_new $other] ? [continue] : $other}}]
  if {[llength $old] == 0} {
    dict set targets $inst {60.0 12.0}
    continue
  }
  set xs [lmap other $old {lindex [inst_center $other] 0}]
  set ys [lmap other $old {lindex [inst_center $other] 1}]
  dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      lassign [expr {[is_new $other] ? [dict get $targets $other] : [inst_center $other]}] ox oy
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    dict set next $inst [expr {$count ? [clamp [expr {$x / $count}] [expr {$y / $count}]] : [dict get $targets $inst]}]
  }
  set targets $next
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set ix [expr {round(($x - 0.5 * [$master getWidth] / double($::dbu)) / $::site_width) * round($::site_width * $::dbu)}]
  set iy [expr {round(($y - 0.5 * [$master getHeight] / double($::dbu)) / $::row_height) * round($::row_height * $::dbu)}]
  $inst setLocation $ix $iy
  $inst setPlacementStatus PLACED
}

# SPREADING
# The cells that the new logic connects to stand where the spine is already
# 60 to 80% full, so each new cell takes the nearest bin of the allowed
# area that stays below a density cap, and its target moves there. Within
# a short reach of its target a cell may fill a bin further, so that a cone
# is not torn apart: a 70 um net of the first layout left 420 ps of slew.
set bin_size 5.4
set bin_density_max 0.60
set bin_density_near 0.85
set near_reach 12.0
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(([$core xMax] / double($dbu) - $core_x) / $bin_size)}]
set rows [expr {int(([$core yMax] / double($dbu) - $core_y) / $bin_size)}]

proc bin_of {x y} {
  return [list [expr {int(($x - $::core_x) / $::bin_size)}] [expr {int(($y - $::core_y) / $::bin_size)}]]
}

proc bin_center {column row} {
  return [list [expr {$::core_x + ($column + 0.5) * $::bin_size}] [expr {$::core_y + ($row + 0.5) * $::bin_size}]]
}

set used [dict create]
set blocked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lassign [bin_of [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] c0 r0
    lassign [bin_of [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] c1 r1
    for {set c [expr {$c0 - 1}]} {$c <= $c1 + 1} {incr c} {
      for {set r [expr {$r0 - 1}]} {$r <= $r1 + 1} {incr r} {
        dict set blocked "$c $r" 1
      }
    }
    continue
  }
  if {[is_new $inst]} {
    continue
  }
  set key [bin_of {*}[inst_center $inst]]
  dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0.0) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set bins {}
set capacity [dict create]
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    lassign [bin_center $c $r] x y
    if {[dict exists $blocked "$c $r"] || [clamp $x $y] ne [list $x $y]} {
      continue
    }
    set free [expr {$bin_size * $bin_size * $bin_density_near - ([dict exists $used "$c $r"] ? [dict get $used "$c $r"] : 0.0)}]
    if {$free > 0} {
      lappend bins [list $c $r $x $y]
      dict set capacity "$c $r" $free
    }
  }
}

foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [dict get $targets $inst] tx ty
  set ranked [lsort -real -index 0 [lmap bin $bins {list [expr {abs([lindex $bin 2] - $tx) + abs([lindex $bin 3] - $ty)}] $bin}]]
  set placed 0
  set reserve [expr {$bin_size * $bin_size * ($bin_density_near - $bin_density_max)}]
  foreach item $ranked {
    lassign [lindex $item 1] c r x y
    set room [dict get $capacity "$c $r"]
    if {[lindex $item 0] > $near_reach} {
      set room [expr {$room - $reserve}]
    }
    if {$room >= $area} {
      dict set capacity "$c $r" [expr {[dict get $capacity "$c $r"] - $area}]
      dict set targets $inst [list $x $y]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no room for [$inst getName] below the density cap"
  }
  place_at $inst {*}[dict get $targets $inst]
}

# SCAN
# New flops take the scan enable from leaf buffers of their own, fed from
# the nearest net of the enable tree's second level, and join a chain of
# their tree beside them: the pclk chain, and the clk_d4 chain whose flop
# lies nearest.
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

proc mean_place {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0] / [llength $items]}]
    set y [expr {$y + [lindex $item 1] / [llength $items]}]
  }
  return [list $x $y]
}

proc add_buffer {name master input_net x y kind} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict set ::origin $name $kind
  set net [odb::dbNet_create $::block "${name}_net"]
  [$buffer findITerm Y] connect $net
  # the scan enable tree is kept from repair, so it is opened for the join
  set kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$buffer findITerm A] connect $input_net
  $input_net setDoNotTouch $kept
  place_at $buffer $x $y
  lappend ::new_cells $buffer
  dict set ::touched_nets [$input_net getName] 1
  dict set ::touched_nets [$net getName] 1
  return $net
}

proc nearest_net {nets x y} {
  set best "NULL"
  set distance 1e30
  foreach {net place} $nets {
    set here [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$here < $distance} {
      set best $net
      set distance $here
    }
  }
  return $best
}

set enable_level_1 {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_1_\d+_buf$} [$inst getName]]} {
    lappend enable_level_1 [[$inst findITerm Y] getNet] [inst_center $inst]
  }
}
set enable_master "${scan_enable_buffer}_ASAP7_75t_R"
set items [lmap inst $new_flops {concat [dict get $targets $inst] [list $inst]}]
set index 0
foreach cluster [clusters $items $scan_enable_fanout] {
  lassign [mean_place $cluster] x y
  set net [add_buffer "eco_hold_scan_enable_$index" $enable_master [nearest_net $enable_level_1 $x $y] $x $y "scan enable"]
  foreach item $cluster {
    [[lindex $item 2] findITerm SE] connect $net
  }
  incr index
}
puts "scan enable: $index leaf buffers for [llength $new_flops] new flops"

# Chains as the start database has them, flop by flop
proc chain_flops {index} {
  set net [[$::block findBTerm "$::scan_in_port\[$index\]"] getNet]
  set flops {}
  while {1} {
    lassign [next_scan_stage $net "$::scan_out_port\[$index\]"] kind stage inverters
    if {$kind eq "none"} {
      error "chain $index breaks after [llength $flops] stages"
    }
    if {$kind eq "port"} {
      return $flops
    }
    if {$kind eq "block"} {
      set net [[block_scan_output $stage] getNet]
      continue
    }
    lappend flops $stage
    set net [[$stage findITerm QN] getNet]
  }
}

# The new flops of one tree go into the chain ahead of one of its flops:
# the net that fed that flop's scan input feeds the first new flop, and the
# last new flop feeds it. The order is a path that ends beside that flop.
proc splice {next flops} {
  set input [$next findITerm SI]
  set net [$input getNet]
  set order {}
  lassign [inst_center $next] x y
  set left $flops
  while {[llength $left]} {
    set best 0
    set distance 1e30
    foreach inst $left position [lsearch -all $left *] {
      lassign [dict get $::targets $inst] fx fy
      set here [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$here < $distance} {
        set best $position
        set distance $here
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    set order [linsert $order 0 $inst]
    lassign [dict get $::targets $inst] x y
  }
  $input disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    dict set ::touched_nets [$net getName] 1
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
      $output connect $net
    }
    dict set ::touched_nets [$net getName] 1
  }
  $input connect $net
}

proc flop_clock {inst} {
  return [clock_name $::clock_names [clock_pin $inst]]
}
set clock_names [clock_names_by_root]

set chains_by_clock [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  dict lappend chains_by_clock [lindex $scan_chain_clocks $index] $index
}
dict for {clock chains} $chains_by_clock {
  set flops [lmap inst $new_flops {expr {[dict get $flop_clocks [$inst getName]] eq $clock ? $inst : [continue]}}]
  if {[llength $flops] == 0} {
    continue
  }
  set center [mean_place [lmap inst $flops {dict get $targets $inst}]]
  set best ""
  set distance 1e30
  foreach index $chains {
    foreach stage [chain_flops $index] {
      lassign [inst_center $stage] x y
      set here [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$here < $distance} {
        set best [list $index $stage]
        set distance $here
      }
    }
  }
  lassign $best index next
  splice $next $flops
  puts "scan: [llength $flops] $clock flops into chain $index ahead of [$next getName]"
}

# CLOCKS
# Register clock pins of each tree, by the net that drives them
proc leaf_nets {clock} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    if {[is_new $inst] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [clock_pin $inst]
    if {$pin eq "NULL" || [clock_name $::clock_names $pin] ne $clock} {
      continue
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_transparent [$driver getInst]]} {
      dict set result $net [$driver getInst]
    }
  }
  return $result
}

proc sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# clk_d4: each new flop hangs on the nearest leaf buffer of its tree with
# room, up to the largest fanout that the tree builder gave a leaf.
set leaves [leaf_nets clk_d4]
set fanout_max 0
dict for {net buffer} $leaves {
  set fanout_max [expr {max($fanout_max, [sinks $net])}]
}
set room [dict create]
dict for {net buffer} $leaves {
  dict set room $net [expr {$fanout_max - [sinks $net]}]
}
set hung 0
foreach inst $new_flops {
  if {[dict get $flop_clocks [$inst getName]] ne "clk_d4"} {
    continue
  }
  lassign [dict get $targets $inst] x y
  set best "NULL"
  set distance 1e30
  dict for {net buffer} $leaves {
    if {[dict get $room $net] <= 0} {
      continue
    }
    lassign [inst_center $buffer] bx by
    set here [expr {abs($bx - $x) + abs($by - $y)}]
    if {$here < $distance} {
      set best $net
      set distance $here
    }
  }
  if {$best eq "NULL"} {
    error "no clk_d4 leaf with room for [$inst getName]"
  }
  set pin [clock_pin $inst]
  $pin disconnect
  $pin connect $best
  dict incr room $best -1
  dict set touched_nets [$best getName] 1
  incr hung
}
puts "clk_d4: $hung new flops on leaves of fanout $fanout_max at most"

# pclk: a new branch from the net that feeds the apb leaves' branch, one
# level as deep as the other leaves, with leaf buffers of the tree's set.
set pclk_leaf_fanout 22
set pclk_leaf_buffer BUFx12f_ASAP7_75t_L
set pclk_branch_buffer BUFx16f_ASAP7_75t_L
set pclk_flops [lmap inst $new_flops {expr {[dict get $flop_clocks [$inst getName]] eq "pclk" ? $inst : [continue]}}]
if {[llength $pclk_flops]} {
  set feeds {}
  dict for {net buffer} [leaf_nets pclk] {
    set branch [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set feed [[$branch findITerm A] getNet]
    lappend feeds $feed [inst_center [[$feed getFirstOutput] getInst]]
  }
  set items [lmap inst $pclk_flops {concat [dict get $targets $inst] [list $inst]}]
  set groups [clusters $items $pclk_leaf_fanout]
  lassign [mean_place [lmap group $groups {mean_place $group}]] bx by
  set feed_net [nearest_net $feeds $bx $by]
  set branch_net [add_buffer eco_hold_pclk_branch $pclk_branch_buffer $feed_net $bx $by "clock tree"]
  set index 0
  foreach group $groups {
    lassign [mean_place $group] x y
    set leaf_net [add_buffer "eco_hold_pclk_leaf_$index" $pclk_leaf_buffer $branch_net $x $y "clock tree"]
    foreach item $group {
      set pin [clock_pin [lindex $item 2]]
      $pin disconnect
      $pin connect $leaf_net
    }
    incr index
  }
  puts "pclk: [llength $pclk_flops] new flops on $index new leaves from [$feed_net getName]"
}

# No start cell may move.
proc check_unmoved {step} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getLocation] ne [lindex [dict get $::start_cells $name] 0]} {
      puts "moved in $step: $name [[$inst getMaster] getName] from [lindex [dict get $::start_cells $name] 0] to [$inst getLocation]"
      incr moved
    }
  }
  if {$moved} {
    error "$moved start cells moved in $step"
  }
}

# LEGALIZE
# Start cells are locked through placement and repair, while the new ones
# find free sites beside their targets, and get their own status back
# before routing.
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_unmoved "legalization"

# REPAIR
# Only the change is repaired: every start cell and start net that the patch
# left alone is untouchable for the repair commands.
# Only the change is repaired: every start cell and start net that the patch
# left alone is untouchable for the repair commands, and start cells are
# locked in place.
proc repair_change {commands {free_nets {}}} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} {
      $inst setPlacementStatus LOCKED
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    set untouched [expr {[dict exists $::start_nets $name] && ![dict exists $::touched_nets $name]}]
    set kept [expr {[llength $free_nets] && ![dict exists $free_nets $name]}]
    if {($untouched || $kept) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  set nets_before [dict create]
  foreach net [$::block getNets] {
    dict set nets_before [$net getName] 1
  }

  uplevel #0 $commands

  foreach inst [$::block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend ::new_cells $inst
      dict set ::origin [$inst getName] repair
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  detailed_placement
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
  check_unmoved "repair and legalization"
}

proc clear_wires {} {
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Repair works below the slew limit by the settings' margin, because routing
# lengthens the wires that it sizes here. The placement's estimate still
# read 248 ps where the route gave 331 ps, so a second round repairs on the
# global route.
repair_change {
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
clear_wires
global_route -end_incremental
estimate_parasitics -global_routing

# The second round takes only the touched nets whose slew on the global
# route is within the margin of the limit. Left free, the repair also
# buffered 234 nets that merely pass near the partitions.
proc slew_nets {threshold} {
  set result [dict create]
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold} {
        dict set result $name 1
        break
      }
    }
  }
  return $result
}
set slew_limit 320.0
set free [slew_nets [expr {$slew_limit * (1.0 - $repair_slew_margin / 100.0)}]]
puts "second repair round: [dict size $free] nets within the slew margin"
if {[dict size $free]} {
  global_route -start_incremental
  repair_change {
    repair_design -slew_margin $repair_slew_margin
  } $free
}

# New cells in the spine's upper band, where the start's global route
# overflowed
set upper_band_y 21.6
set in_band 0
foreach inst $new_cells {
  lassign [inst_center $inst] x y
  if {$x > $allowed_column_x && $y > $upper_band_y} {
    incr in_band
  }
}
puts "new cells in the spine's upper band: $in_band"

# ROUTING
# Touched nets lose their wires and are routed again, globally and then in
# detail, on the start database's routing.
clear_wires
set rerouted [llength [lmap name [dict keys $touched_nets] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
global_route -end_incremental -congestion_report_file [report_file final congestion.rpt]
estimate_parasitics -global_routing
report_slack_by_clock [report_file final slack_global_route.txt]

detailed_route -output_drc [report_file final route_drc.rpt] -verbose 1

# A net that the router leaves with a wiring fault (a loop, seen on a scan
# enable net beside the change) is wired again.
with_output_to_variable faults {check_wiring}
set faulty {}
foreach line [split $faults "\n"] {
  if {[regexp {^[A-Z][a-z]+ (\S+) } $line -> name] && [$block findNet $name] ne "NULL"} {
    lappend faulty $name
  }
}
if {[llength $faulty]} {
  puts "wiring faults on [llength $faulty] nets, routed again: $faulty"
  foreach name $faulty {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched_nets $name 1
  }
  detailed_route -output_drc [report_file final route_drc.rpt] -verbose 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc [report_file final drc.rpt]
check_antennas -report_file [report_file final antennas.txt]
set wiring_faults [check_wiring]

# FINAL DATABASE
save_stage final 1
write_def "$build_dir/final/$design.def"
write_scan_chains "$build_dir/scan_chains.txt"

extract_parasitics -ext_model_file $rcx_rules
write_spef "$build_dir/final/$design.spef"
read_spef "$build_dir/final/$design.spef"

# REPORTS
report_stage_timing final
report_hold_by_scene [report_file final hold_by_scene.txt]
report_trees final
write_summary final [report_file final drc.rpt] $wiring_faults
report_check_types -max_slew -max_capacitance -violators > [report_file final electrical.txt]

# Cells added by kind and area, cells removed and nets routed again
set names [open [report_file final eco_cells.txt] w]
foreach inst $new_cells {
  puts $names [$inst getName]
}
close $names
set by_kind [dict create]
foreach inst $new_cells {
  set master [$inst getMaster]
  set kind [dict get $origin [$inst getName]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict update by_kind $kind entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
}
set record [open [report_file final eco.txt] w]
foreach kind [lsort [dict keys $by_kind]] {
  lassign [dict get $by_kind $kind] count area
  puts $record [format "added    %-12s %5d cells %8.2f um2" $kind $count $area]
}
puts $record "added    total    [llength $new_cells] cells"
puts $record "removed  [llength $removed_cells] cells"
puts $record "rerouted [expr {$rerouted}] nets"
puts $record "upper band [expr {$in_band}] new cells"
close $record
puts [exec cat [report_file final eco.txt]]
