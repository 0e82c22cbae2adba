source [file join [file dirname [info script]] common.tcl]

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir "$build_dir/views"
file mkdir $view_dir

# PARASITICS
# The views are timed with the layout extracted as sign-off extracts it, with
# the kit's rules and with the via resistances of the kit's RC script set on
# the cut layers. The router's extraction leaves the via resistances out,
# which made the APB paths up to 17 ps faster than sign-off found them. The
# rules have one model, which serves every corner.
if {$mode eq "parasitics"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lef $hardened_lefs {
    read_lef $lef
  }
  read_def "$build_dir/final/$design.def"

  # The RC script gives the via resistances in kilohms.
  set file [open $rc_script]
  set rc_text [read $file]
  close $file
  set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text]
  if {![llength $vias]} {
    error "views: no via resistances in $rc_script"
  }
  foreach {-> layer resistance} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1e3}]
  }

  define_process_corner -ext_model_index 0 views
  extract_parasitics -ext_model_file $rcx_rules
  write_spef "$view_dir/$design.spef"
  exit
}

# One corner a session. With several corners loaded, the fast view took the
# slow corner's clock-to-output and would hide hold at the top level.
set corner $::env(VIEW_CORNER)

read_db [stage_db final]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_liberty $macro_lib

# Hardened blocks by their own view of the same corner. Without it their
# instances stay unlinked and every port path through them drops out of the
# model.
foreach lib [hardened_libs $corner] {
  read_liberty $lib
}

# TIMER SETTINGS
# The router's own settings that keep its timing of the views to sign-off's
# come from the tool's folder. Gates whose inputs share a net are the case
# met so far: the model must not time those inputs as switching together.
if {![info exists ::env(VIEW_SETTINGS)]} {
  error "views: VIEW_SETTINGS names no file of timer settings"
}
source $::env(VIEW_SETTINGS)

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
read_spef "$view_dir/$design.spef"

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

# SETUP UNCERTAINTY
# The model's setup arcs hold no clock uncertainty, and the chip gives them
# that of the clock on their pin. An input that clk_d2 or clk_d4 captures
# would then lose the larger uncertainty of its own clock, so its setup arcs
# are raised by the difference. It is found from the timer here: each path
# from the input to a register, its capturing clock and that clock's setup
# uncertainty.
set port_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_generated]} {
    dict set port_clocks [get_full_name [get_property $clock sources]] [get_name $clock]
  }
}

set uncertainties {}
set input_paths {}
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path is_check] || [$path is_path_delay]} {
      continue
    }
    set clock [get_name [$path endpoint_clock]]
    set uncertainty [expr {([$path target_clk_arrival] + [$path check_crpr] - [$path margin] - [$path required]) * 1e12}]
    if {[dict exists $uncertainties $clock] && abs([dict get $uncertainties $clock] - $uncertainty) > 0.01} {
      error "views: setup uncertainty of $clock found as both [dict get $uncertainties $clock] and $uncertainty ps"
    }
    dict set uncertainties $clock $uncertainty
    set pin [get_full_name [lindex [[$path target_clk_path] pins] end]]
    lappend input_paths [list [get_full_name $port] $pin $clock [expr {[$path slack] * 1e12}]]
  }
}

# Worst slack of each input as timed, and as the model would time it
set worst {}
foreach entry $input_paths {
  lassign $entry port pin clock slack
  if {![dict exists $port_clocks $pin] || ![dict exists $uncertainties [dict get $port_clocks $pin]]} {
    error "views: no setup uncertainty found for the clock on pin $pin"
  }
  set folded [expr {$slack + [dict get $uncertainties $clock] - [dict get $uncertainties [dict get $port_clocks $pin]]}]
  if {![dict exists $worst $port]} {
    dict set worst $port [list $pin $slack $folded]
    continue
  }
  lassign [dict get $worst $port] -> timed model
  dict set worst $port [list $pin [expr {min($timed, $slack)}] [expr {min($model, $folded)}]]
}
set raises {}
dict for {port sides} $worst {
  lassign $sides pin timed model
  set raise [expr {round(($model - $timed) * 100) / 100.0}]
  if {$raise > 0} {
    dict set raises $port [list $pin $raise]
  }
}

if {[dict size $raises]} {
  set liberty "$view_dir/${design}_$corner.lib"
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set notes [lmap {port entry} $raises {format "%s %.2f" $port [lindex $entry 1]}]
  set edited {}
  set raised 0
  set pin ""
  set related ""
  set type ""
  set in_values 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : ([a-z_]+)} $line -> name]} {
      set type $name
    }
    if {[regexp {^\s*values\(} $line]} {
      set in_values 1
    }
    if {$in_values && $type eq "setup_rising" && [dict exists $raises $pin] &&
        [lindex [dict get $raises $pin] 0] eq $related} {
      set raise [lindex [dict get $raises $pin] 1]
      regexp {^([^"]*")([^"]*)(".*)$} $line -> head row tail
      set row [join [lmap value [split $row ,] {
        string trimright [string trimright [format %.2f [expr {$value + $raise}]] 0] .
      }] ,]
      set line "$head$row$tail"
      incr raised
    }
    if {$in_values && [string match {*);*} $line]} {
      set in_values 0
    }
    lappend edited $line
    if {[regexp {^library \(} $line]} {
      lappend edited "  /* Setup arcs raised by the setup uncertainty of the capturing clock beyond that of the clock pin, in ps: [join $notes {, }] */"
    }
  }
  if {!$raised} {
    error "views: no setup arcs found for [join [dict keys $raises]]"
  }
  set file [open $liberty w]
  puts -nonewline $file [join $edited \n]
  close $file
  puts "views: setup arcs raised for [join $notes {, }]"
}

# NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written with the slow one.
if {$corner ne "SS"} {
  exit
}
write_verilog "$view_dir/$design.v"
write_sdc -map_hpins "$view_dir/${design}_func.sdc"

# ABSTRACT
# The abstract blocks every layer that the block uses over the whole die,
# which would also hide the supply pins and close the layers above M7 to
# the top level. Its obstructions are cut back to the signal layers M1 to
# M7, and the straps of the grid between them and the supply pins (M8 under
# M9 pins) are added as they are drawn.
set abstract "$view_dir/$design.lef"
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set lef_text [read $file]
close $file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strap_rects [dict create]
foreach layer $abstract_strap_layers {
  set rects {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend rects [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $units}
        }]
      }
    }
  }
  if {![llength $rects]} {
    error "views: no $layer straps found on VDD or VSS"
  }
  dict set strap_rects $layer [lsort -real -index 1 [lsort -real -index 0 [lsort -unique $rects]]]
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
      dict for {strap_layer rects} $strap_rects {
        lappend lines "    LAYER $strap_layer ;"
        foreach rect $rects {
          lappend lines [format "     RECT  %g %g %g %g ;" {*}$rect]
        }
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
