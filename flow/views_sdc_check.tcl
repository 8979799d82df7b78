# sta keeps its thread count in its own namespace
interp alias {} set_thread_count {} sta::set_thread_count
source [file dirname [info script]]/common.tcl
set views $build/views

read_libraries SS
read_verilog $views/viana_tsc.v
link_design viana_tsc
read_spef $views/viana_tsc_SS.spef
if {$::env(VIEW_SDC) eq "project"} {
  set ::clock_tree_built 1
  read_sdc $flow/../constraints/viana_tsc.sdc
} else {
  read_sdc $::env(VIEW_SDC)
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
check_setup -verbose
