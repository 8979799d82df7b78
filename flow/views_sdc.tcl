# sta keeps its thread count in its own namespace
interp alias {} set_thread_count {} sta::set_thread_count
source [file dirname [info script]]/common.tcl
set mode $::env(SIGNOFF_MODE)
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]
set views $build/views

# the constraints as sign-off reads them, on the hand-off netlist with the slow corner's parasitics
read_libraries SS
read_verilog $views/viana_tsc.v
link_design viana_tsc
read_spef $views/viana_tsc_SS.spef
set ::clock_tree_built 1
read_sdc $flow/../constraints/viana_tsc.sdc

# each port budget now names the register that it counts from
write_sdc -no_timestamp $views/viana_tsc${grade}_$mode.sdc
