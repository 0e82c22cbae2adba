source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, the fast view took the
# slow corner's clock-to-output and would hide hold at the top level.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir "$build_dir/views"
file mkdir $view_dir

read_db [stage_db final]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $macro_lib

# CONSTRAINTS
# The driving cells of the ports are left out. The timing model would count
# the clock port's driver into every arc, and the top level gives its own.
set sdc_in [expr {$mode eq "func" ? $sdc_func : [string map {_func.sdc _shift.sdc} $sdc_func]}]
set sdc_text [read [set file [open $sdc_in]]]
close $file
set views_sdc "$view_dir/${design}_views_${mode}_$corner.sdc"
set file [open $views_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $file $line
  }
}
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [get_clocks -quiet $tree_clocks]
source $rc_script
read_spef "$build_dir/final/$design.spef"

# Scan shift gives its resolved constraints alone.
if {$mode ne "func"} {
  write_sdc -map_hpins "$view_dir/${design}_$mode.sdc"
  exit
}

# TIMING MODEL
# The derates of the constraints stay loaded. The model then holds them in
# its setup and hold arcs, which no derate of the chip reaches, while its
# clock-to-output arcs and clock tree paths are written without them. The
# chip derates those with its own OCV, as it does its own cells.
write_timing_model -library_name ${design}_$corner "$view_dir/${design}_$corner.lib"

# NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written with the slow one.
if {$corner ne "SS"} {
  exit
}
write_verilog "$view_dir/$design.v"
write_sdc -map_hpins "$view_dir/${design}_func.sdc"

# ABSTRACT
# The abstract blocks every layer that the block uses over the whole die,
# which would also hide the M9 supply pins and close M8 to the top level.
# Its obstructions are cut back to the signal layers M1 to M7, and the M8
# straps of the grid are added as they are drawn.
set abstract "$view_dir/$design.lef"
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set lef_text [read $file]
close $file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strap_rects {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend strap_rects [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
      }]
    }
  }
}
set strap_rects [lsort -real -index 1 [lsort -real -index 0 [lsort -unique $strap_rects]]]
if {![llength $strap_rects]} {
  error "views: no M8 straps found on VDD or VSS"
}

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set lines {}
set layer ""
set in_obstruction 0
foreach line [split [string trimright $lef_text \n] \n] {
  set word [lindex $line 0]
  if {!$in_obstruction} {
    if {$word eq "OBS"} {
      set in_obstruction 1
    }
    lappend lines $line
    continue
  }
  switch -- $word {
    LAYER {
      set layer [string trimright [lindex $line 1] ";"]
    }
    END {
      lappend lines "    LAYER M8 ;"
      foreach rect $strap_rects {
        lappend lines [format "     RECT  %g %g %g %g ;" {*}$rect]
      }
      lappend lines $line
      set in_obstruction 0
      continue
    }
  }
  if {$layer in $obstruction_layers} {
    lappend lines $line
  }
}
set file [open $abstract w]
puts $file [join $lines \n]
close $file
