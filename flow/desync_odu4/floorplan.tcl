source [file join [file dirname [info script]] .. common.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lef $hardened_lefs {
  read_lef $lef
}
read_timing_libs
read_verilog $netlist_in
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instance names without the escapes of the netlist, for matching
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Cell area of the instances whose names match a pattern
proc pattern_area {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  return $area
}

# CONTENTS
set cell_area 0.0
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $partitions] != 5} {
  error "found [llength $partitions] copies of $partition_master, not five"
}
set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master_db getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master_db getHeight]) / $dbu}]
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set register_file_area [expr {$macro_width * $macro_height}]
set partition_content [expr {$partition_cell_area + $partition_macros * $register_file_area}]
set content [expr {$frozen_cell_area + $frozen_macro_area + 5 * $partition_content}]
puts [format "partition %.3f x %.3f um, its cells and macros %.1f um2 (%.1f%% of its outline)" \
  $partition_width $partition_height $partition_content \
  [expr {100.0 * $partition_content / ($partition_width * $partition_height)}]]

# CORE SIZE
# The row of partitions with the west column (and an east channel, where
# one is set) sets the width, a partition over the spine the height. The west column holds a
# register file with its halo and a tapped row beside it. The core is then
# widened or raised to 3:2: height goes to the spine and width to the west
# column, and the utilization below says how far the outline is from the
# target.
set partition_pitch [snap_up [expr {$partition_width + $partition_gap}] $origin_step]
set west_width [snap_up [expr {$macro_width + $macro_halo + $west_row_min}] $origin_step]
set row_width [expr {4 * $partition_pitch + $partition_width}]
set needed_width [expr {$west_width + $row_width + $east_channel_min}]
set needed_height [expr {$partition_height + $spine_height_min}]
set core_height [snap_up [expr {max($needed_height, $needed_width / $aspect_ratio)}] [expr {2 * $row_height}]]
set core_width [snap_up [expr {max($needed_width, $core_height * $aspect_ratio)}] $origin_step]
set west_width [expr {$core_width - $row_width - $east_channel_min}]
set west_width [snap_down $west_width $origin_step]
set utilization [expr {$content / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "row of partitions %.3f um, needs a core of %.3f x %.3f um" $row_width $needed_width $needed_height]
puts [format "cells and macros of both levels %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), utilization %.2f%%" \
  $content $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {100.0 * $utilization}]]
puts [format "this netlist's own cells %.1f um2 (%.1f um2 at the outline)" $cell_area $frozen_cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
read_constraints

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set spine_ly $core_ly
set spine_uy [expr {$core_uy - $partition_height}]
set west_ux [expr {$core_lx + $west_width}]

# ROWS
# Above the spine the top keeps rows in the west column alone. The
# partitions and the gaps between them take no cells, so no row piece there
# goes without a tap.
set band_ly [expr {$spine_uy - $partition_halo}]
set west_sites [expr {int(round($west_width / $site_width))}]
set cut 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < round($band_ly * $dbu)} {
    continue
  }
  set name [$row getName]
  set site_db [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_db $x $y $orient HORIZONTAL $west_sites $spacing
  incr cut
}
puts [format "%d rows above %.2f um cut back to the west column" $cut $band_ly]

# PARTITIONS
# Upright, west to east in index order, flush with the north core edge, so
# every pin edge faces the spine. A copy's height is an even number of rows
# and so is the core's, so each starts on a row of its own orientation.
if {abs($partition_height / (2 * $row_height) - round($partition_height / (2 * $row_height))) > 1e-6} {
  error "partition height $partition_height um is not an even number of rows"
}
set partition_boxes [dict create]
foreach inst $partitions {
  if {![regexp {g_pair\[(\d+)\]} [plain_name $inst] -> index]} {
    error "no partition index in [$inst getName]"
  }
  set x [expr {$west_ux + $index * $partition_pitch}]
  set y $spine_uy
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  dict set partition_boxes $index [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
  puts [format "partition %-24s R0 at %.3f %.3f" [$inst getName] $x $y]
}
set east_lx [lindex [dict get $partition_boxes 4] 2]
puts [format "west column %.3f um, spine %.3f um, east channel %.3f um" \
  $west_width [expr {$spine_uy - $spine_ly}] [expr {$core_ux - $east_lx}]]

# WEST COLUMN
# From south to north: the clock generator's box at the corner, the ODU4
# front beside its pins at the spine's west end, the loop engines with
# their context memories and the frequency mux, and the APB registers under
# their pins at the north edge. Each unit takes the column's height in
# proportion to its cell area, the front at least the spine's height.
set front_area [pattern_area [list $front_pattern]]
set loop_area [pattern_area $loop_patterns]
set apb_area [pattern_area [list $apb_pattern]]
set clock_gen_top [expr {$core_ly + [lindex $clock_gen_box 1]}]
set free_height [expr {$core_uy - $clock_gen_top}]
set west_cells [expr {$front_area + $loop_area + $apb_area}]
set front_uy [expr {max($spine_uy, $clock_gen_top + $free_height * $front_area / $west_cells)}]
set front_uy [expr {$core_ly + [snap_up [expr {$front_uy - $core_ly}] $core_step_y]}]
set apb_ly [expr {$core_uy - ($core_uy - $front_uy) * $apb_area / ($loop_area + $apb_area)}]
set apb_ly [expr {$core_ly + [snap_down [expr {$apb_ly - $core_ly}] $core_step_y]}]
puts [format "west column: front %.1f um2 to %.2f um, loop engines %.1f um2, APB %.1f um2 from %.2f um" \
  $front_area $front_uy $loop_area $apb_area $apb_ly]

# CONTEXT MACROS
# Both stand MY flush with the west core edge, their pin edges facing east
# into the loop engines, stacked and centred on the loop engines' stretch.
# Each stands on a multiple of the core step, where rows and M4 tracks
# meet.
set contexts [lsort -dictionary [lmap inst $macros {$inst getName}]]
if {[llength $contexts] != 2} {
  error "found [llength $contexts] register files at the top, not two"
}
set macro_pitch [expr {ceil(($macro_height + $macro_back_spacing) / $core_step_y - 1e-9) * $core_step_y}]
set stack_ly [expr {0.5 * ($front_uy + $apb_ly) - 0.5 * ($macro_pitch + $macro_height)}]
set stack_ly [expr {$core_ly + [snap $stack_ly $core_step_y] - $core_ly}]
if {$stack_ly < $front_uy + $macro_halo || $stack_ly + $macro_pitch + $macro_height > $apb_ly - $macro_halo} {
  error "the context memories do not fit between the ODU4 front and the APB registers"
}
foreach name $contexts y [list [expr {$stack_ly + $macro_pitch}] $stack_ly] {
  place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s MY at %.3f %.3f" $name $core_lx $y]
}

# CLOCK GENERATOR
# The divider, its gates and the reset synchronizer stay beside the clk pin
# at the south-west corner, so that the three trees start there. The scan
# swap replaces every other flop by a new instance outside any region, so
# the box keeps the cells that stay plain. The placer closes a region that
# holds cells to all others, so the top's other registers are placed by
# timing, not held in boxes.
set region [odb::dbRegion_create $block clock_gen]
$region setRegionType INCLUSIVE
lassign $clock_gen_box width height
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round(($core_lx + $width) * $dbu)}] [expr {round(($core_ly + $height) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[string match $clock_gen_pattern [plain_name $inst]]} {
    $region addInst $inst
    incr members
  }
}
puts "clock generator: $members cells kept in the south-west corner"

# TAPS AND ENDCAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# West, north and south pins keep to the west column, the edges that the
# top owns. The east pins stand beside the spine, whose wires reach them
# without turning north.
set corner_top [expr {$core_ly + $pin_corner_span}]
set east_top $spine_uy
set edge_regions [dict create \
  west_corner "left:0-$corner_top" \
  west [format "left:%.3f-%.3f" $corner_top $front_uy] \
  east [format "right:%.3f-%.3f" $core_ly $east_top] \
  north [format "top:%.3f-%.3f" $core_lx $west_ux] \
  south [format "bottom:%.3f-%.3f" [expr {$core_lx + [lindex $clock_gen_box 0]}] $east_lx]]
foreach {side patterns} $pin_sides {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $side]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin

save_stage floorplan
write_def "$build_dir/floorplan/$design.def"
report_design_area
