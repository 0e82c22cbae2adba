source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set clock_names [clock_names_by_root]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

# SWAP
# A scan flop takes the plain flop's name, place and nets. Only asynchronous
# reset flops (the reset synchronizers) and the divider's own registers stay
# plain. Where the plain flop drove Q, an inverter on the scan flop's QN
# gives it back.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_map $base]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set clock [clock_name $clock_names [clock_pin $inst]]
  if {$clock in $scan_unscanned_clocks} {
    dict incr kept "$master_name on $clock"
    continue
  }

  set name [$inst getName]
  set scan_master [$db findMaster "[dict get $scan_map $base]_$suffix"]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {$pin eq "Q"} {
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$scan_inst findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster "${scan_inverter}_$suffix"] "${name}_q"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $net
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect

puts "swapped $swapped flops to scan flops"
dict for {what count} $kept {
  puts "kept $count $what"
}

save_stage scan_swap 1
