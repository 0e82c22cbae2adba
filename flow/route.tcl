source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trees.tcl]

open_corners cts
read_tree_constraints

# MACRO PIN EDGES
# The register file pins are 24 nm squares on M4 beside the macro's own M4
# supply bars. Where an M5 track falls inside the squares, the router drops
# vias onto them whose M4 landing touches the supply bars. M5 is therefore
# kept off each pin edge, so that every pin is entered on M4. Hardened
# blocks have their pins on M5 and keep it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout [expr {round($macro_pin_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  odb::dbObstruction_create $block $m5 [expr {$x_min - $keepout}] [expr {$y_min - $keepout}] \
    [expr {$x_max + $keepout}] [expr {$y_max + $keepout}]
}

# GLOBAL ROUTE
# The router stops on overflow, so a congested placement never reaches
# detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [report_file global_route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_slack_by_clock [report_file global_route slack_before_repair.txt]

global_route -start_incremental
repair_timing -setup -skip_pin_swap {*}[expr {$route_setup_buffering ? {} : {-skip_buffering}}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

save_stage global_route
report_stage_timing global_route
report_hold_by_scene [report_file global_route hold_by_scene.txt]

# Detailed routing on a placement that misses setup by far would only hide
# the cause, so the stage stops here.
set file [open [report_file global_route slack_by_clock.txt]]
gets $file
while {[gets $file line] >= 0} {
  lassign $line clock worst
  if {$worst < $route_gate_wns} {
    error "setup of $clock misses by [expr {-$worst}] ps at global route"
  }
}
close $file

# ANTENNAS
if {[check_antennas -report_file [report_file global_route antennas.txt]] > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc [report_file route drc.rpt] -verbose 1
set wiring_faults [check_wiring]

save_stage route 1
write_def "$build_dir/route/$design.def"

# REPORTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage_timing route
report_hold_by_scene [report_file route hold_by_scene.txt]
report_trees route
write_summary route [report_file route drc.rpt] $wiring_faults
