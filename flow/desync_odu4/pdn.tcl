source [file join [file dirname [info script]] .. common.tcl]

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own areas get the grid of the flat block: rails on M1 and M2,
# straps on M5 and M6, and M8 straps joined to M6 through M7 straps under
# the M9 straps. The M9 mesh runs over the whole die, partitions included,
# and its straps are the supply pins. The partitions obstruct M1 to M7 and
# carry their own M8 straps, so the core grid stops at their edges on
# those layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array packs its cuts 34 nm apart, against the kit's 45 nm,
# so its cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# Each copy's M8 straps are its supply pins. The M9 mesh lands on them
# wherever the two cross, and the copy adds nothing else to the grid.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The register files get M5 straps of their own across their M4 supply
# bars, as in the flat block.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_macro_m5 width] \
  -spacing [dict get $strap_macro_m5 spacing] -pitch [dict get $strap_macro_m5 pitch] \
  -offset [dict get $strap_macro_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report [report_file pdn failed_vias.txt]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn grid_$net.txt]
}

# FEED POINTS
# One source on every M9 strap of a net at each feed pitch, where the chip
# grid lands on the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set out [open "$build_dir/pdn/feed_$net_name.csv" w]
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
      set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
      set y_min [expr {double([$box yMin]) / $dbu}]
      set y_max [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$y_min + 0.5 * $feed_pitch}]} {$y < $y_max} {set y [expr {$y + $feed_pitch}]} {
        puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $voltage]
      }
    }
  }
  close $out
}

save_stage pdn
write_def "$build_dir/pdn/$design.def"
