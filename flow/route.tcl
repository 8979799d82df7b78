source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load cts {SS TT FF}
source $flow/clock.tcl
set_wire_rc -clock -layer M5

# a quarter of each layer held back for the detailed router, as in the platform's own flow
set_global_routing_layer_adjustment M2-M7 0.25

# release 1.2: the through bus's long wires at twice the spacing (flow/through_rule.tcl gives the reason)
if {[layout_since 1.2]} {
  source $flow/through_rule.tcl
}

# global route; overflow stops the stage here
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on the global routes, then the moved and new cells' routes again. Slew and load keep a margin,
# because sign-off's extraction put a net that setup repair had left on an INVx1 at 337 ps against 320;
# the second pass covers the buffers that timing repair adds.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold 5
repair_design -slew_margin 15 -cap_margin 10

# the functional constraints hold scan_en and test_mode at 0, which hides the slew of their trees from
# repair; sign-off judges it, so those trees are repaired once with the two ports free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage $build/global_route_timing.txt
report_tree $build/global_route_tree.txt
save global_route

# detailed routing starts only from a route without overflow and with setup nearly met
set setup [worst_slack -max -scene SS]
if {$setup < -20} {
  error "route: setup misses by [expr {-$setup}] ps at SS on the global routes; mend that before detailed routing"
}
set hold [worst_slack -min -scene FF]
if {$hold < -10} {
  error "route: hold misses by [expr {-$hold}] ps at FF on the global routes; mend that before detailed routing"
}

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}

save route
