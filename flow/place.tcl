source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

save_stage global_place 1
report_stage_timing global_place
