# Timing of the metal-only ECO in one mode, with the paths through its nets

# back_end.tcl sets a thread count of its own, so the command line's is put
# back after it.
set threads [ord::thread_count]
source [file join [file dirname [info script]] back_end.tcl]
set_thread_count $threads

# The mode is that of the constraints given (SDC_FILE).
set to $::env(ECO_TO)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set name ${to}_$mode
open_stage $to {slow fast}
extract_corners $name
report_stage $name

# Touched nets
set channel [open $build_dir/${to}_nets.txt]
set net_names [split [string trim [read $channel]] \n]
close $channel

# Worst setup and hold slack through each net at each corner, and the worst
# paths in full. Tie nets and nets left with one pin carry no path.
set table [open $build_dir/${name}_nets.rpt w]
puts $table [format "%-40s %-6s %10s %10s  %s" net corner setup hold "worst setup endpoint"]
foreach net_name $net_names {
  set net [get_nets -quiet $net_name]
  if {[llength $net] == 0} {
    puts $table [format "%-40s %-6s %10s %10s  %s" $net_name - - - "no such net"]
    continue
  }
  foreach corner $::stage_corners {
    set slacks {}
    set endpoint -
    foreach delay {max min} {
      set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner]
      if {[llength $paths] == 0} {
        lappend slacks -
        continue
      }
      set path [lindex $paths 0]
      lappend slacks [format %.3f [get_property $path slack]]
      if {$delay eq "max"} {
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts $table [format "%-40s %-6s %10s %10s  %s" $net_name $corner {*}$slacks $endpoint]
  }
}
close $table

set paths_report $build_dir/${name}_nets_paths.rpt
file delete $paths_report
foreach net [get_nets -quiet $net_names] {
  report_checks -through $net -path_delay max -scenes slow -fields {slew capacitance fanout} >> $paths_report
  report_checks -through $net -path_delay min -scenes fast -fields {slew capacitance fanout} >> $paths_report
}
