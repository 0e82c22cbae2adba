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
# The core holds all cells and macros of both levels at the target
# utilization, as a 3:2 rectangle. The height then leaves the spine between
# the rows, and the width the west column and the east channel. Where the
# partitions leave less than the least spine or channel, the core grows
# at 3:2 until they fit, and the utilization below says by how much.
set core_area [expr {$content / $target_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $core_step_y]
set core_width [snap [expr {$core_area / $core_height}] $origin_step]

set west_area [pattern_area [list $clock_gen_pattern $front_pattern $apb_pattern]]
set west_width [expr {max($west_column_min, $west_area / ($core_height * $west_density))}]
set west_width [snap_up $west_width $origin_step]

set needed_width [expr {$west_width + 3 * [snap_up [expr {$partition_width + $partition_gap}] $origin_step] + $east_channel_min}]
set needed_height [expr {2 * $partition_height + $spine_height_min}]
if {$needed_width > $core_width || $needed_height > $core_height} {
  set core_height [snap_up [expr {max($needed_height, $needed_width / $aspect_ratio)}] $core_step_y]
  set core_width [snap_up [expr {$core_height * $aspect_ratio}] $origin_step]
  puts [format "partitions need %.2f x %.2f um, so the core grows" $needed_width $needed_height]
}
set utilization [expr {$content / ($core_width * $core_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells and macros of both levels %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $content $core_width $core_height [expr {100.0 * $utilization}]]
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
set spine_ly [expr {$core_ly + $partition_height}]
set spine_uy [expr {$core_uy - $partition_height}]
set spine_middle [expr {0.5 * ($spine_ly + $spine_uy)}]

# PARTITIONS
# Three copies flipped (MX) along the north edge and two upright along the
# south edge face the spine with their pin edges. Columns start after the
# west column on the common grid of sites and M5 tracks. Heights are whole
# even rows, so that a copy starts on a row of its own row's orientation.
if {abs($partition_height / (2 * $row_height) - round($partition_height / (2 * $row_height))) > 1e-6} {
  error "partition height $partition_height um is not an even number of rows"
}
set column_x {}
set x [expr {$core_lx + $west_width}]
for {set column 0} {$column < 3} {incr column} {
  lappend column_x $x
  set x [snap_up [expr {$x + $partition_width + $partition_gap}] $origin_step]
}
set east_channel [expr {$core_ux - ([lindex $column_x 2] + $partition_width)}]
puts [format "west column %.3f um, spine %.3f um, east channel %.3f um" \
  $west_width [expr {$spine_uy - $spine_ly}] $east_channel]

set partition_boxes [dict create]
foreach inst $partitions {
  if {![regexp {g_pair\[(\d+)\]} [plain_name $inst] -> index]} {
    error "no partition index in [$inst getName]"
  }
  set slots [dict create 0 {0 north} 1 {1 north} 2 {2 north} 3 {0 south} 4 {2 south}]
  lassign [dict get $slots $index] column row
  set x [lindex $column_x $column]
  if {$row eq "north"} {
    set y [expr {$core_uy - $partition_height}]
    set orient MX
  } else {
    set y $core_ly
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set partition_boxes $index [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}] $row]
  puts [format "partition %-24s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# CONTEXT MACROS
# The loop engines take the south row's middle column. Their two context
# memories stand as a facing pair (MY then R0) flush with the south core
# edge and centred in the column, so that both pin edges share one channel.
set macro_slot [expr {ceil(($macro_width + $macro_back_spacing) / $site_width - 1e-9) * $site_width}]
set channel_slot [expr {ceil($macro_channel / $site_width - 1e-9) * $site_width}]
set loop_lx [expr {[lindex $column_x 1]}]
set loop_ux [expr {$loop_lx + $partition_width}]
set pair_width [expr {2 * $macro_slot + $channel_slot}]
set x [expr {$core_lx + [snap_down [expr {0.5 * ($loop_lx + $loop_ux - $pair_width) - $core_lx}] $site_width]}]
set contexts [lsort -dictionary [lmap inst $macros {$inst getName}]]
if {[llength $contexts] != 2} {
  error "found [llength $contexts] register files at the top, not two"
}
foreach name $contexts orient {MY R0} offset [list 0.0 [expr {$macro_slot + $channel_slot}]] {
  place_macro -macro_name $name -location [list [expr {$x + $offset}] $core_ly] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s %s at %.3f %.3f" $name $orient [expr {$x + $offset}] $core_ly]
}

# REGIONS
# region,NAME,BOX,PATTERNS keeps the matching cells inside the box, given
# in um.
proc region {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
    [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
  set members 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "region %-16s %4d cells in %.1f %.1f %.1f %.1f" $name $members {*}$box]
  return $members
}

# Registers that join the top to a partition stand in the spine half beside
# its pin edge, so that each crossing into or out of it is a short path.
# They are given their regions first, since their units' own regions would
# else take them.
dict for {index box} $partition_boxes {
  lassign $box lx ly ux uy row
  if {$row eq "north"} {
    set half [list $lx $spine_middle $ux [expr {$spine_uy - $partition_halo}]]
  } else {
    set half [list $lx [expr {$spine_ly + $partition_halo}] $ux $spine_middle]
  }
  set patterns [lmap pattern $boundary_patterns {string map [list %p $index] $pattern}]
  foreach group [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set engine [expr {$group / $engine_groups}]
    set slot [expr {$group % $engine_groups}]
    foreach pattern $group_patterns {
      lappend patterns [string map [list %e $engine %s $slot] $pattern]
    }
  }
  region boundary_$index $half $patterns
}

# The divider, its gates and the reset synchronizer stay beside the clk pin
# at the south-west corner, so that the three trees start there.
lassign $clock_gen_box width height
region clock_gen [list $core_lx $core_ly [expr {$core_lx + $width}] [expr {$core_ly + $height}]] \
  [list $clock_gen_pattern]

# The ODU4 front stands at the west edge around the spine, beside its input
# pins, because the input budget leaves under 450 ps to its registers. The
# APB registers stand in the north-west corner under their pins. Each box
# spans the column and is as high as its cells need at the column density.
set west_ux [expr {$core_lx + $west_width}]
set front_height [expr {[pattern_area [list $front_pattern]] / ($west_width * $west_density)}]
set front_ly [expr {max($core_ly + [lindex $clock_gen_box 1], $spine_middle - 0.5 * $front_height)}]
region odu4_front [list $core_lx $front_ly $west_ux [expr {$front_ly + $front_height}]] [list $front_pattern]
set apb_height [expr {[pattern_area [list $apb_pattern]] / ($west_width * $west_density)}]
region apb_regs [list $core_lx [expr {$core_uy - $apb_height}] $west_ux $core_uy] [list $apb_pattern]

# The loop engines and the frequency mux fill the south row's middle column.
region loop_engines [list [expr {$loop_lx - $partition_gap}] $core_ly [expr {$loop_ux + $partition_gap}] $spine_ly] \
  $loop_patterns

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

# West and north pins keep to the west column and south pins to the middle
# column, the edges that the top owns. The partitions stand flush with the
# north and south core edges and block every signal layer there.
set corner_top [expr {$core_ly + $pin_corner_span}]
set edge_regions [dict create \
  west_corner "left:0-$corner_top" \
  west "left:$corner_top-$die_height" \
  east "right:*" \
  north [format "top:%.3f-%.3f" $core_lx $west_ux] \
  south [format "bottom:%.3f-%.3f" $loop_lx $loop_ux]]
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
