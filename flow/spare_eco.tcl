source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_corner_libraries {SS TT FF}
read_db $::env(ECO_START)
read_constraints
routing_layers
source $flow/clock.tcl

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/spare_before.txt

# cells and nets by name as the netlists write them, without the layout's escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}
set touched [dict create]
set created 0

# one pin of a placed cell onto a net, which is made if the layout has none of that name; the pin's old net
# and the new one are rerouted
proc spare_connect {name pin net_name} {
  global instances nets touched created block
  if {![dict exists $instances $name]} {
    error "spare_eco: no cell $name in the layout"
  }
  set inst [dict get $instances $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_eco: $name has no pin $pin"
  }
  # spare cells and their tie nets are kept from every repair; they are freed for the edit and held again after
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::held $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::held_nets $old
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name [odb::dbNet_create $block $net_name]
    incr created
  }
  set net [dict get $nets $net_name]
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$inst in $::held} {
    $inst setDoNotTouch 1
  }
}
set held {}
set held_nets {}

# what the ECO may not change, for the comparison at the end
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [snapshot]

global_route -start_incremental
source $build/spare_edits.tcl
puts "spare_eco: [dict size $touched] nets have new pins, $created of them new"

# only the nets whose pins changed lose their wires; every other net, the clock tree's too, stays as routed
set kept {}
set hold {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net isDoNotTouch]} {
    lappend kept $net
  }
  $net setDoNotTouch 1
  if {[$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend hold $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Held wires cannot make way, so the new wires keep twice the spacing themselves: next to the clock tree's and
# the through bus's wires, whose own rule asks for that spacing, the router can keep it only from this side.
create_ndr -name eco_spacing -spacing {M2:M7 *2}
dict for {name net} $touched {
  assign_ndr -ndr eco_spacing -net $name
}
global_route -end_incremental
detailed_route -output_drc $build/spare_drc.rpt -verbose 1
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net [concat $kept $held_nets] {
  $net setDoNotTouch 1
}
foreach net $hold {
  $net setWireType ROUTED
}
if {[file size $build/spare_drc.rpt] > 0} {
  error "spare_eco: the route does not close; see $build/spare_drc.rpt"
}

# nothing placed may differ
set after [snapshot]
set changed 0
dict for {name cell} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
    puts "spare_eco: $name changed: $cell"
    incr changed
  }
}
incr changed [expr {[dict size $after] - [dict size $before]}]
if {$changed} {
  error "spare_eco: $changed cells were added, removed, moved or resized"
}

# the nets whose pins changed, for the wiring comparison with the start layout (flow/spare_wires.py)
set out [open $build/spare_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out [string map {\\ ""} $name]
}
close $out

# timing on the extracted wires, and the worst paths through the spare cells that the ECO took
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/spare_after.txt
set taken {}
foreach line [split [exec cat $build/spare_edits.tcl] \n] {
  if {[regexp {^spare_connect \{(spare_g[^\}]+)\} } $line -> name]} {
    lappend taken $name
  }
}
set taken [lsort -unique $taken]
set through [get_pins -of_objects [get_cells $taken] -filter "direction == output"]
set out [open $build/spare_paths.txt w]
close $out
foreach {corner delay} {SS max FF min} {
  report_checks -path_delay $delay -scene $corner -through $through -group_path_count 5 -format end >> $build/spare_paths.txt
  report_checks -path_delay $delay -scene $corner -through $through -fields {slew cap fanout} >> $build/spare_paths.txt
}
puts [exec cat $build/spare_paths.txt]

check_placement -verbose
check_supplies
save eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/eco.v
