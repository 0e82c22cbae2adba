source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

save_stage place 1
write_def "$build_dir/place/$design.def"
write_scan_chains "$build_dir/scan_chains.txt"

# REPORTS
report_stage_timing place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set out [open [report_file place utilization.txt] w]
foreach {name value} [list \
    cell_area_um2 $cell_area tap_area_um2 $tap_area macro_area_um2 $macro_area core_area_um2 $core_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    utilization_with_taps_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] {
  puts $out [format "%-26s %10.1f" $name $value]
  puts [format "%-26s %10.1f" $name $value]
}
close $out

check_routability -report_file [report_file place congestion.rpt]
