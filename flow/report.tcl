source [file dirname [info script]]/common.tcl
load placed

# slow corner, placement parasitics, ideal clocks: scan flops, clock gates, derates and uncertainty in
estimate_parasitics -placement
set report $build/paths.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# no unconstrained endpoint, unclocked register, loop or other fault of the constraints; the spare flops'
# clock pins are tied low, so a list of unclocked pins that holds only theirs is left out
check_setup -verbose > $build/check_setup.txt
set kept {}
set spares_only 0
foreach line [split [string trimright [read [set file [open $build/check_setup.txt]]]] \n] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set block [list $line]
    set spares_only 1
    continue
  }
  if {[info exists block] && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend block $line
    if {![regexp {^spare_g\d+_flop_\d+/CLK$} $pin]} {
      set spares_only 0
    }
    continue
  }
  if {[info exists block]} {
    if {!$spares_only} {
      lappend kept {*}$block
    }
    unset block
  }
  lappend kept $line
}
close $file
if {[info exists block] && !$spares_only} {
  lappend kept {*}$block
}
if {[llength $kept]} {
  error "check_setup: [join [lrange $kept 0 4] \n]"
}

# congestion after placement
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
