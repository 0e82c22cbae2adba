source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_timing_libs
read_verilog $netlist_in
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# CORE SIZE
# The core height is a whole number of M4 track steps, each an even number
# of rows, so the flipped copies in the top start on rows of the same
# orientation.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set core_area [expr {($frozen_cell_area + $frozen_macro_area) / $target_utilization}]
set core_height [snap [expr {sqrt($core_area * $height_ratio)}] $core_step_y]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
if {int(round($core_height / $row_height)) % 2} {
  error "core height $core_height um is an odd number of rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% (%.2f%% at first synthesis)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($frozen_cell_area + $frozen_macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
read_constraints

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# REGISTER FILES
# They stand upright on the south edge, away from the pins. The ODU2 buffer
# (MY) and the first ODU0 buffer (R0) share one pin channel, and the second
# ODU0 buffer (MY) backs onto the first, with its own channel of the same
# width to the east core edge. The macro slot is the macro width plus the
# M1 to M3 spacing, rounded up to whole sites, so that the abutting backs
# stand apart by the spacing.
set macros [lmap name $macro_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register file $name"
  }
  set inst
}]
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_slot [expr {ceil(($macro_width + $macro_back_spacing) / $site_width - 1e-9) * $site_width}]
set channel_slot [expr {ceil($macro_channel / $site_width - 1e-9) * $site_width}]

set row_width [expr {3 * $macro_slot + $channel_slot}]
set x [expr {$core_ux - $channel_slot - $row_width}]
set x [expr {$core_lx + [snap_down [expr {$x - $core_lx}] $site_width]}]
if {$x - $core_lx < $min_tapped_row} {
  error "the register files leave [format %.2f [expr {$x - $core_lx}]] um at the west edge"
}
set offsets [list 0.0 [expr {$macro_slot + $channel_slot}] [expr {2 * $macro_slot + $channel_slot}]]
foreach inst $macros offset $offsets orient {MY R0 MY} {
  set location [list [expr {$x + $offset}] $core_ly]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
}

# WEST AND EAST HALVES
# The tributary slices and the pair engine keep their registers west of the
# split, the lanes theirs east of it. The split divides the core in
# proportion to the register and macro area of each side.
proc unit_side {name} {
  foreach side {west east} {
    foreach pattern [set ::${side}_units] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

set side_area [dict create west 0.0 east 0.0]
set side_members [dict create west {} east {}]
foreach inst [$block getInsts] {
  set side [unit_side [$inst getName]]
  if {$side eq ""} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set side_area $side [expr {[dict get $side_area $side] + [area_of $inst]}]
  } elseif {[$master isSequential]} {
    dict set side_area $side [expr {[dict get $side_area $side] + [area_of $inst]}]
    dict lappend side_members $side $inst
  }
}
set west_share [expr {[dict get $side_area west] / ([dict get $side_area west] + [dict get $side_area east])}]
set split [expr {$core_lx + [snap [expr {$west_share * $core_width}] $site_width]}]
puts [format "split at %.3f um, %.1f%% of the core width to the west" $split [expr {100.0 * $west_share}]]

foreach {side lx ux} [list west $core_lx $split east $split $core_ux] {
  set region [odb::dbRegion_create $block $side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($core_uy * $dbu)}]
  foreach inst [dict get $side_members $side] {
    $region addInst $inst
  }
  puts "$side half: [llength [dict get $side_members $side]] registers"
}

# TAPS AND ENDCAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each group takes a stretch of the north edge in proportion to its pins.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set edge_start [expr {$core_lx + $core_margin}]
set edge_span [expr {$core_width - 2 * $core_margin}]
set total 0
set group_names {}
foreach {group patterns} $pin_groups {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  dict set group_names $group $names
  incr total [llength $names]
}
if {$total != [llength [get_ports *]]} {
  error "pin groups name $total of [llength [get_ports *]] ports"
}
set start $edge_start
dict for {group names} $group_names {
  set end [expr {$start + $edge_span * [llength $names] / $total}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
  puts [format "pins %-12s %3d from %.2f to %.2f um" $group [llength $names] $start $end]
  set start $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin

save_stage floorplan
write_def "$build_dir/floorplan/$design.def"
report_design_area
