source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6, then the upper straps up to
# the layer of the block's supply pins. M6 and M8 both run east-west, so
# M7 straps join them. A via stack from M6 straight to a higher strap would
# leave M7 pads as wide as that strap, and the kit allows M7 0.64 um at most.
set upper_layers {M5 M6 M7 M8 M9}
set grid_layers [lrange $upper_layers 0 [lsearch $upper_layers $supply_pin_layer]]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $grid_layers {
  set strap [set strap_[string tolower $layer]]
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
if {"M9" in $grid_layers} {
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# MACRO GRID
# The macros' supply pins are M4 bars across their width. At the core strap
# pitch only one or two M5 straps of a net would cross a macro, which left
# it the worst drop of the block, so each macro gets M5 straps of its own.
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
# One source on every supply pin strap of a net at each feed pitch along
# the strap, for the drop analysis after placement. Each line gives the
# point, the strap width and the voltage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set out [open "$build_dir/pdn/feed_$net_name.csv" w]
  set voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
        continue
      }
      set x_min [expr {double([$box xMin]) / $dbu}]
      set x_max [expr {double([$box xMax]) / $dbu}]
      set y_min [expr {double([$box yMin]) / $dbu}]
      set y_max [expr {double([$box yMax]) / $dbu}]
      if {$y_max - $y_min > $x_max - $x_min} {
        set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
        for {set y [expr {$y_min + 0.5 * $feed_pitch}]} {$y < $y_max} {set y [expr {$y + $feed_pitch}]} {
          puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y [expr {$x_max - $x_min}] $voltage]
        }
      } else {
        set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
        for {set x [expr {$x_min + 0.5 * $feed_pitch}]} {$x < $x_max} {set x [expr {$x + $feed_pitch}]} {
          puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y [expr {$y_max - $y_min}] $voltage]
        }
      }
    }
  }
  close $out
}

save_stage pdn
