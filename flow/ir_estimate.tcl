source [file join [file dirname [info script]] common.tcl]

open_stage place

# The kit gives M8 and M9 no resistance, which the drop analysis needs.
foreach {layer resistance} $top_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# POWER
# Vectorless, at the input activity below, with the requirements' 2.5 mW on
# top of each macro's own figure. Before the tree the clock gates drive all
# clock pins alone, so the corner around them reads high.
set_power_activity -input -activity $ir_input_activity
report_power > [report_file place power_estimate.txt]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $macro_extra_power}]
  }
}

# DROP
# Sources are the feed points that the power grid stage wrote.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -vsrc "$build_dir/pdn/feed_$net.csv" \
    -voltage_file [report_file place ir_$net.csv]
}
