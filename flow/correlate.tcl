source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set out $::env(CORRELATE_OUT)
set mode $::env(SIGNOFF_MODE)

load final {SS TT FF}

# parasitics as the flow's own reports take them, or sign-off's extraction read for each corner
set source $::env(CORRELATE_PARASITICS)
set label [expr {$source eq "flow" ? "flow" : "signoff"}]
if {$source eq "flow"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $source/$corner.spef
  }
}

# the endpoints that sign-off lists as worst: kind, corner, pin
set stream [open $out/endpoints_$mode.txt]
set result [open $out/slack_${mode}_$label.txt w]
while {[gets $stream line] >= 0} {
  lassign $line kind corner name
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    error "correlate: no pin or port $name"
  }
  set slack none
  foreach path [find_timing_paths -to $pins -path_delay $delay -scene $corner] {
    set value [get_property $path slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  puts $result "$kind $corner $name $slack"
}
close $result
close $stream
