source $::env(POWER_SETTINGS)

# views, design and constraints
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
if {$def ne ""} {
  read_def $def
} else {
  read_verilog $netlist
  link_design $top
}
read_sdc $sdc

# parasitics: extracted if given, else estimated from placement; a netlist alone has pin loads only
if {$spef ne ""} {
  read_spef $spef
  puts "PARASITICS extracted"
} elseif {$def ne ""} {
  source $rc
  estimate_parasitics -placement
  puts "PARASITICS placement"
} else {
  puts "PARASITICS none"
}

# the workload's activity, set on every pin of each net that the trace holds
source $activity_file
set_cmd_units -time ns
set annotated 0
set pins 0
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $net]]
  set loads [get_pins -quiet -of_objects $net]
  incr pins [llength $loads]
  if {$name in {zero_ one_} && ![info exists net_activity($name)]} {
    # netlist constants, which the reader names itself
    set net_activity($name) [list 0 [expr {$name eq "one_"}]]
  }
  if {![info exists net_activity($name)] || ![llength $loads]} {
    continue
  }
  lassign $net_activity($name) density duty
  set_power_activity -pins $loads -density $density -duty $duty
  incr annotated [llength $loads]
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[info exists net_activity($name)]} {
    lassign $net_activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "PINS $pins ANNOTATED $annotated"

report_power -digits 6

# macros one by one
set macros [get_cells -quiet -hierarchical -filter "is_macro == 1"]
foreach macro $macros {
  puts "MACRO [get_full_name $macro] [get_property $macro ref_name]"
}
if {[llength $macros]} {
  report_power -instances $macros -digits 6
}

# every cell's power, for the breakdown by unit and kind, when the settings name a file for it
if {[info exists instances_file] && $instances_file ne ""} {
  report_power -instances [get_cells -hierarchical *] -digits 9 > $instances_file
  puts "INSTANCES $instances_file"
}
