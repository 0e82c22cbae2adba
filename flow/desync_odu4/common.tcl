source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] config.tcl]

# The partitions are timed by their own views at each corner.
proc read_timing_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::macro_lib
  read_liberty [dict get $::partition_libs SS]
}
