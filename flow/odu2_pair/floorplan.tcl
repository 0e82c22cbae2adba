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
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
# With w and h the core's width and height and m the core margin, the top's
# row is n (w + 2 m + gap) + west + east wide and h + 2 m + spine high, and
# 3:2 with w h equal to the core area A gives n w^2 + k w - r A = 0, where
# r is the top's aspect and k = n (2 m + gap) + west + east - r (2 m +
# spine).
set core_area [expr {($frozen_cell_area + $frozen_macro_area) / $target_utilization}]
set k [expr {$top_copies * (2 * $core_margin + $top_partition_gap) + $top_west_column + $top_east_channel \
  - $top_aspect_ratio * (2 * $core_margin + $top_spine_height)}]
set width [expr {(-$k + sqrt($k * $k + 4 * $top_copies * $top_aspect_ratio * $core_area)) / (2 * $top_copies)}]
# The height is an even number of rows, and the die's width a whole number
# of the top's origin steps, so the copies stand one gap apart.
set core_height [snap [expr {$core_area / $width}] [expr {2 * $row_height}]]
set core_width [expr {[snap [expr {$core_area / $core_height + 2 * $core_margin}] $top_origin_step] - 2 * $core_margin}]
if {int(round($core_height / $row_height)) % 2} {
  error "core height $core_height um is an odd number of rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% (%.2f%% of the outline's netlist)" \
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
# One column along the east core edge, every register file R0 with its pin
# edge facing west. The first kind starts at the south core edge and the
# rest stack down from the north core edge, each on a whole row, so the
# logic between them keeps the full width of the core. The pins of a
# register file are M4 stripes, so each stands on a multiple of the core
# step from the die origin, where rows and M4 tracks meet.
set ordered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set kind_index -1
  set position 0
  foreach {kind pattern} $macro_kinds {
    if {[string match $pattern [$inst getName]]} {
      set kind_index $position
      break
    }
    incr position
  }
  if {$kind_index < 0} {
    error "macro [$inst getName] matches no macro kind"
  }
  set number 0
  regexp {(\d+)} [$inst getName] -> number
  lappend ordered [list $kind_index $number $inst]
}
set macros [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
if {[llength $macros] != 3} {
  error "[llength $macros] register files, three expected"
}
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_x [expr {$core_lx + [snap_down [expr {$core_ux - $macro_width - $core_lx}] $site_width]}]
if {$macro_x - $core_lx < $macro_channel} {
  error "the register files leave [format %.2f [expr {$macro_x - $core_lx}]] um of pin channel"
}
set macro_pitch [expr {ceil(($macro_height + $macro_back_spacing) / $core_step_y - 1e-9) * $core_step_y}]
set stack_top [snap_down [expr {$core_uy - $macro_height}] $core_step_y]
set locations [list [expr {ceil($core_ly / $core_step_y - 1e-9) * $core_step_y}] $stack_top [expr {$stack_top - $macro_pitch}]]
if {[lindex $locations 2] - $macro_height - [lindex $locations 0] < 2 * $macro_halo + $min_tapped_row} {
  error "the register file column leaves too little room between the ODU2 and ODU0 buffers"
}
foreach inst $macros y $locations {
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s R0 at %.3f %.3f" [$inst getName] $macro_x $y]
}

# TAPS AND ENDCAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each group takes a stretch of the south edge west of the register file
# column in proportion to its pins.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set edge_start [expr {$core_lx + $macro_halo}]
set edge_span [expr {$macro_x - $macro_halo - $edge_start}]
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
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start $end]
  puts [format "pins %-12s %3d from %.2f to %.2f um" $group [llength $names] $start $end]
  set start $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin

save_stage floorplan
write_def "$build_dir/floorplan/$design.def"
report_design_area
