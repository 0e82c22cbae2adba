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

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($frozen_cell_area + $frozen_macro_area) / $target_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $core_step_y]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%% (%.2f%% at RTL freeze)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($frozen_cell_area + $frozen_macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
read_constraints

# MACRO ROWS
# Each row runs west to east as ODU2 buffers, context memory, ODU0 buffers.
# Kinds are split evenly, the extra one going north.
set kind_members [dict create]
foreach {kind pattern} $macro_kinds {
  dict set kind_members $kind {}
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "macro [$inst getName] is not a $macro_master"
  }
  set found ""
  foreach {kind pattern} $macro_kinds {
    if {[string match $pattern [$inst getName]]} {
      set found $kind
      break
    }
  }
  if {$found eq ""} {
    error "macro [$inst getName] matches no macro kind"
  }
  regexp {(\d+)} [$inst getName] -> index
  dict lappend kind_members $found [list $index $inst]
}

set north {}
set south {}
dict for {kind members} $kind_members {
  set sorted [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  set half [expr {([llength $sorted] + 1) / 2}]
  lappend north {*}[lrange $sorted 0 $half-1]
  lappend south {*}[lrange $sorted $half end]
}

# Facing pairs (MY then R0) share one pin channel and abut back to back. A
# lone macro at the east end faces east. The row stands as one block whose
# context memory is centred on the core, within the core. The macro slot is
# the macro width plus the M1 to M3 spacing, rounded up to whole sites,
# because the obstructions of abutting backs otherwise stand 10 nm apart and
# the router marks every such pair.
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set macro_slot [expr {ceil(($macro_width + $macro_back_spacing) / $site_width - 1e-9) * $site_width}]
set channel_slot [expr {ceil($macro_channel / $site_width - 1e-9) * $site_width}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

proc place_macro_row {row y} {
  set offsets {}
  set offset 0.0
  set index 0
  foreach inst $row {
    lappend offsets $offset
    set step [expr {$index % 2 == 0 ? $::macro_slot + $::channel_slot : $::macro_slot}]
    set offset [expr {$offset + $step}]
    incr index
  }
  set row_width $offset

  set centre_offset [expr {0.5 * $row_width}]
  foreach inst $row offset $offsets {
    if {[string match [dict get $::macro_kinds $::centre_kind] [$inst getName]]} {
      set centre_offset [expr {$offset + 0.5 * $::macro_width}]
    }
  }
  set x [expr {0.5 * ($::core_lx + $::core_ux) - $centre_offset}]
  set x [expr {min($x, $::core_ux - $row_width)}]
  set x [expr {max($x, $::core_lx)}]
  set x [expr {$::core_lx + [snap_down [expr {$x - $::core_lx}] $::site_width]}]

  set index 0
  foreach inst $row offset $offsets {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set location [list [expr {$x + $offset}] $y]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-50s %s at %.3f %.3f" [$inst getName] $orient {*}$location]
    incr index
  }
}

place_macro_row $north [expr {$core_uy - $macro_height}]
place_macro_row $south $core_ly

# CLOCK GENERATOR
# The divider, its gates and the reset synchronizer stay beside the clk pin
# at the south-west corner, so that the three trees start there.
set region [odb::dbRegion_create $block clock_gen]
$region setRegionType INCLUSIVE
lassign $clock_gen_box width height
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round(($core_lx + $width) * $dbu)}] [expr {round(($core_ly + $height) * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[string match $clock_gen_pattern [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "clock generator: $members cells kept in the south-west corner"

# TAPS AND ENDCAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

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

set corner_top [expr {$core_ly + $pin_corner_span}]
set edge_regions [dict create \
  west_corner "left:0-$corner_top" \
  west "left:$corner_top-$die_height" \
  east "right:*" \
  north "top:*" \
  south "bottom:*"]
foreach {side patterns} $pin_sides {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $side]
}

# East and west pins keep off the edge where a macro backs onto it, because
# the macro blocks their layer there.
set excludes {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set ly [format %.3f [expr {double([$box yMin]) / $dbu - $macro_halo}]]
  set uy [format %.3f [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  if {$lx - $core_lx < $site_width} {
    lappend excludes -exclude left:$ly-$uy
  }
  if {$core_ux - $ux < $site_width} {
    lappend excludes -exclude right:$ly-$uy
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin {*}$excludes

save_stage floorplan
write_def "$build_dir/floorplan/$design.def"
report_design_area
