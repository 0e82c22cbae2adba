source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out
# inputs under case analysis (test_mode), so an input that still drives
# anything but one buffer gets it by hand. scan_en has its buffer at the top
# of its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0 || ([llength $masters] == 1 && [string match BUF* [lindex $masters 0]])} {
    continue
  }
  set name [regsub -all {\W} [get_full_name $port] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_port -net_name ${name}_port
  puts "port buffer on [get_full_name $port]"
}

# Where the settings ask for it, each port buffer stands at its pin, so that
# the port net is a stub and the long wire lies behind the buffer. A view's
# pin then shows the chip a load that a lumped capacitance models, and the
# view's arcs carry the wire. Placed by its loads, an ODU4 input buffer left
# 19 fF of wire on its port net, whose driver the chip times slower than the
# view's pin capacitance suggests (run 035).
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  set core [$block getCoreArea]
  set moved 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "port [get_full_name $port] has no placed pin"
    }
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[[lindex $buffers 0] getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[[lindex $buffers 0] getMaster] getHeight])}]
    [lindex $buffers 0] setLocation $x $y
    [lindex $buffers 0] setPlacementStatus PLACED
    incr moved
  }
  puts "$moved port buffers placed at their pins"
}

# Where the settings keep them, the port nets are closed to repair, which
# would otherwise move loads of a critical input back onto its port net.
if {$keep_port_nets} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# REPAIR AND LEGALIZE
# Where the settings give a slew margin, repair works to that much below
# the limits, because routing lengthens the wires that it sizes here.
estimate_parasitics -placement
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}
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
