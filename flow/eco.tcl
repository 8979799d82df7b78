source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load route {SS TT FF}
source $flow/clock.tcl

# timing on the routed wires, as sign-off extracts them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/eco_before.txt

# a round can be forced on a database that meets timing by asking for slack above zero (in ps)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

proc misses {} {
  global setup_margin hold_margin
  set count 0
  foreach corner {SS TT FF} {
    if {[worst_slack -max -scene $corner] < $setup_margin || [worst_slack -min -scene $corner] < $hold_margin} {
      incr count
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# the routed database goes on unchanged when nothing fails
if {[misses] == 0} {
  puts "eco: setup, hold, slew and capacitance are met on the routed database; nothing to mend"
} else {
  # unchanged cells stay where they are: only new and resized cells are placed
  set block [ord::get_db_block]
  set locked {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  repair_design
  repair_timing -setup -setup_margin [expr {max(5, $setup_margin)}]
  repair_hold [expr {max(3, $hold_margin)}]

  # endpoints that hold repair left behind get a buffer of their own ahead of the pin
  set added 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < $hold_margin} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
      incr added
    }
  }
  puts "eco: $added hold buffers put in by hand"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The router keeps the old wire of a net whose pins changed, which then ends short of its new pins:
  # such nets lose their wires and are routed afresh.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets routed afresh"

  global_route
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  if {[file size $build/eco_drc.rpt] > 0} {
    error "eco: the route after the repair does not close; see $build/eco_drc.rpt"
  }
  check_placement -verbose
  check_supplies

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_stage $build/eco_after.txt
}

save eco
