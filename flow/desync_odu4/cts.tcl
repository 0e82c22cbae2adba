source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. trees.tcl]

open_corners place
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked
# well ahead of their registers. Their clock pins are taken off here and hung
# on the tree of their own domain once it stands. Each macro gets a buffer of
# its own for its 50 fF of clock pins, fed from the input of the nearest leaf
# buffer, so that it is clocked within about 20 ps of its registers. Fed from
# higher up the tree, the long branches slowed the registers under the same
# net more than they gave the macros.
set macro_pins [dict create]
set macro_roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    dict set macro_roots $inst [$iterm getNet]
    dict lappend macro_pins $inst $iterm
    $iterm disconnect
  }
}

# TREES
# The partitions' clock pins are sinks whose own trees the views carry as
# insertion delay, so the builder balances the top's registers against the
# registers inside each copy.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -tree_buf $cts_tree_buffers \
  -sink_clustering_buffer $cts_buffers \
  -max_skew $cts_max_skew \
  -max_sink_slew $cts_max_sink_slew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# Leaf nets by the net at the root of their branch
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_transparent $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  return [[$net getFirstOutput] getInst]
}

set leaves_by_root [dict create]
set macro_index 0
dict for {inst pins} $macro_pins {
  set root [dict get $macro_roots $inst]
  if {![dict exists $leaves_by_root $root]} {
    dict set leaves_by_root $root [leaf_nets $root]
  }
  set box [[lindex $pins 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  set distance 1e30
  foreach net [dict get $leaves_by_root $root] {
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_distance < $distance} {
      set nearest $net
      set distance $leaf_distance
    }
  }
  set feed [[[net_driver $nearest] findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $names] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  incr macro_index
  puts [format "%s fed from %s, %.1f um from the leaf buffer" [$inst getName] [$feed getName] \
    [expr {$distance / 1000.0}]]
}

# MATCHED ARRIVAL AT THE PARTITIONS
# The builder balances each clock on its own, so the three clocks reach a
# partition's pins at different times. Each crossing inside a partition
# then sees that difference as skew, which its hold budget would have to
# carry. Each clock that reaches the pins earlier than the latest one, on
# the mean over the copies, gets a buffer at its gate's output, one a
# round, until it lies within the tolerance. A buffer there delays the
# top's own registers of that clock equally, so each domain's skew stays.
read_tree_constraints
estimate_parasitics -placement

proc partition_means {scene} {
  unset_timing_derate
  set means [dict create]
  foreach clock $::matched_trees {
    set sum 0.0
    set count 0
    foreach inst [get_cells -quiet -filter "ref_name == $::partition_master" *] {
      set pin [get_pins "[get_full_name $inst]/$clock"]
      set found [pin_arrival $pin $scene]
      if {$found eq "" || [lindex $found 0] ne $clock} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      set sum [expr {$sum + [lindex $found 1]}]
      incr count
    }
    if {$count != 5} {
      error "$clock reaches $count partition pins, not five"
    }
    dict set means $clock [expr {$sum / $count}]
  }
  read_tree_constraints
  return $means
}

set means [partition_means [lindex $corners 0]]
set target [tcl::mathfunc::max {*}[dict values $means]]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  puts "partition pins, round $round: [join [lmap {clock mean} $means {format {%s %.1f ps} $clock $mean}] {, }]"
  set short [dict keys [dict filter $means script {clock mean} {expr {$target - $mean > $tree_match_tolerance}}]]
  if {![llength $short]} {
    break
  }
  foreach clock $short {
    set root [[$block findInst [dict get $tree_roots $clock]] findITerm GCLK]
    insert_buffer -net [[$root getNet] getName] -buffer_cell $tree_match_buffer \
      -buffer_name ${clock}_match_$round -net_name ${clock}_match_$round
    incr inserted
  }
  estimate_parasitics -placement
  set means [partition_means [lindex $corners 0]]
}
puts "$inserted buffers added at the clock gates to match the arrival at the partitions"

# CLOCK PIN BUFFERS
# The APB registers lie in the spine, so the tree's root for pclk stands far
# from its pin on the north edge. The long port net is timed slower from the
# chip's driver than the view's lumped pin capacitance shows (run 035), so a
# clock port whose root lies further than the reach gets a buffer at its pin.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach clock_port [get_ports $clock_ports] {
  set bterm [$block findBTerm [get_full_name $clock_port]]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set root [[lindex [$net getITerms] 0] getInst]
  lassign [$root getLocation] root_x root_y
  set reach [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]
  if {!$found || [llength [$net getITerms]] != 1 || $reach <= $clock_pin_reach} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name [get_full_name $clock_port]
  insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -location [list $x $y] \
    -buffer_name ${name}_pin -net_name ${name}_pin
  puts [format "%s gets a buffer at its pin, %.1f um from the root of its tree" $name $reach]
}
detailed_placement

# REPAIR
read_tree_constraints
estimate_parasitics -placement
report_trees cts clock_trees_unrepaired.txt

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts 1

# REPORTS
report_stage_timing cts
report_hold_by_scene [report_file cts hold_by_scene.txt]
report_trees cts

# SCAN SHIFT HOLD
# Mode func holds scan_en at 0, so no chain path was timed above, and the
# path from a scan input to the first flop of its chain missed hold in mode
# shift by 1 ps at sign-off. Hold is repaired again under the shift
# constraints, read over the func ones, and the database saved again. The
# routing stage times mode func afresh.
read_sdc [string map {_func.sdc _shift.sdc} $sdc_func]
set_propagated_clock [get_clocks $tree_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement
save_stage cts 1
report_hold_by_scene [report_file cts hold_shift_by_scene.txt]
