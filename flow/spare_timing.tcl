source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_corner_libraries {SS}
read_db $::env(ECO_START)
read_constraints
source $flow/clock.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# the difference's timing in the start layout at SS: each input when its net's driver settles, each output when
# its registers need it. The router's margin stands for the spares' wires, which synthesis does not see.
set period 1000
set wire_margin 150
set register_load 12
set out [open $build/spare_difference.sdc w]
puts $out "create_clock -name clk -period $period"
puts $out "set_max_fanout 4 \[current_design\]"
foreach line [split [string trim [exec cat $build/spare_ports.txt]] \n] {
  set words [split $line]
  set kind [lindex $words 0]
  set port [lindex $words 1]
  if {$kind eq "input"} {
    set net [get_nets [string map {[ \\[ ] \\]} [lindex $words 2]]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set driver [get_ports -of_objects $net]
    }
    set arrival [tcl::mathfunc::max [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
    puts $out [format "set_input_delay -clock clk %.1f \[get_ports %s\]" $arrival $port]
  } else {
    set required 1e9
    foreach register [lrange $words 2 end] {
      set pin [get_pins [string map {[ \\[ ] \\]} $register]/D]
      set required [tcl::mathfunc::min $required [get_property $pin required_max_rise] [get_property $pin required_max_fall]]
    }
    puts $out [format "set_output_delay -clock clk %.1f \[get_ports %s\]" [expr {$period - $required + $wire_margin}] $port]
    puts $out "set_load $register_load \[get_ports $port\]"
  }
}
close $out
puts [exec cat $build/spare_difference.sdc]
