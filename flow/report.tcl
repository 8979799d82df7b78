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

# no unconstrained endpoint, unclocked register, loop or other fault of the constraints
check_setup -verbose > $build/check_setup.txt
if {[file size $build/check_setup.txt] > 0} {
  error "check_setup: [exec head -5 $build/check_setup.txt]"
}

# congestion after placement
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
