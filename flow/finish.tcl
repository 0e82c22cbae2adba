source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trees.tcl]

open_corners route
read_tree_constraints

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc [report_file final drc.rpt]
check_antennas -report_file [report_file final antennas.txt]
set wiring_faults [check_wiring]

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_def "$build_dir/final/$design.def"

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef "$build_dir/final/$design.spef"
read_spef "$build_dir/final/$design.spef"

# REPORTS
report_stage_timing final
report_hold_by_scene [report_file final hold_by_scene.txt]
report_trees final
write_summary final [report_file final drc.rpt] $wiring_faults
