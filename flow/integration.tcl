source [file dirname [info script]]/common.tcl
set corner $::env(TIMING_CORNER)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# the speed grade's suffix: empty for the requirements' 1.0 GHz, _1100 for the 1,100 MHz grade
set grade [expr {[info exists ::env(INTEGRATION_GRADE)] ? $::env(INTEGRATION_GRADE) : ""}]
set out $build/integration$grade
file mkdir $out

# one corner a session, on the final layout with extracted parasitics
read_libraries $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $flow/../constraints/viana_tsc.sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set dump [open $out/timing_${mode}_$corner.txt w]
puts $dump "session $mode $corner"

proc early_late {object} {
  format "%.3f %.3f" [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]
}

proc slacks {object} {
  format "%s %s" [get_property $object slack_max] [get_property $object slack_min]
}

# the constraints' port budgets, by interface, and each clock's period
puts $dump "budget $::budget"
puts $dump "period [join [lmap clock [all_clocks] { format "%s %s" [get_name $clock] [get_property $clock period] }]]"

# clock arrival at every register and SRAM clock pin
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  # the spare flops' clock pins are tied low
  if {![llength $clocks]} continue
  set cell [get_property [get_property [$pin instance] liberty_cell] name]
  puts $dump "clock_pin [join $clocks ,] $cell [get_full_name $pin] [early_late $pin]"
}

# every port: worst setup and hold slack, and its earliest and latest arrival
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk}} continue
  set arrival [format "%s %s" [get_property $port arrival_min] [get_property $port arrival_max]]
  puts $dump "port $name [get_property $port direction] [slacks $port] $arrival"
}

# through-bus stages: the data pins of both stages' registers
foreach cell [get_cells {u_through.first_* u_through.out_*}] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_name [get_property $pin liberty_port]] ne "D"} continue
    puts $dump "stage_pin [get_full_name $pin] [slacks $pin]"
  }
}

# whole-mode figures
puts $dump "worst [worst_slack -max] [worst_slack -min]"
close $dump
