source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set corner $::env(TIMING_CORNER)
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set out $::env(SPARE_PATHS_OUT)

# one corner a session, on sign-off's own extraction of the final layout
load final [list $corner]
source $flow/clock.tcl
read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$corner.spef

# the worst paths through the outputs of the spare cells that the ECO took
set taken {}
foreach line [split [exec cat $build/spare_edits.tcl] \n] {
  if {[regexp {^spare_connect \{(spare_g[^\}]+)\} } $line -> name]} {
    lappend taken $name
  }
}
set through [get_pins -of_objects [get_cells [lsort -unique $taken]] -filter "direction == output"]
report_checks -path_delay $delay -scene $corner -through $through -group_path_count 8 -format end > $out
report_checks -path_delay $delay -scene $corner -through $through -fields {slew cap fanout} >> $out
puts [exec cat $out]
