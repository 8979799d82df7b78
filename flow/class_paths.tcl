source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set out $::env(CLASS_PATHS_OUT)

# the final layout on sign-off's SS extraction, one corner
load final {SS}
source $flow/clock.tcl
read_spef -corner SS $::env(SIGNOFF_PARASITICS)/SS.spef

# the worst path to each endpoint named in CLASS_ENDPOINTS, one a line
exec rm -f $out
foreach endpoint [split [string trim [exec cat $::env(CLASS_ENDPOINTS)]] \n] {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} {
    error "class_paths: no pin $endpoint"
  }
  report_checks -path_delay max -scene SS -to $pin -fields {slew cap fanout} -digits 1 >> $out
}
