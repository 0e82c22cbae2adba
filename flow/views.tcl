source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, the fast view took the
# slow corner's clock-to-output and would hide hold at the top level.
set corner $::env(VIEW_CORNER)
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
set sdc_text [read [set file [open $sdc_func]]]
close $file
set views_sdc "$view_dir/${design}_views_$corner.sdc"
set file [open $views_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $file $line
  }
}
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [get_clocks $tree_clocks]
source $rc_script
read_spef "$build_dir/final/$design.spef"

# TIMING MODEL
write_timing_model -library_name ${design}_$corner "$view_dir/${design}_$corner.lib"

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written with the slow one.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers "$view_dir/$design.lef"
  write_verilog "$view_dir/$design.v"
  write_sdc -map_hpins "$view_dir/${design}_func.sdc"
}
