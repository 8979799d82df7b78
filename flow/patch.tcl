source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_corner_libraries {SS TT FF}
read_db $::env(ECO_START)
read_constraints
routing_layers
source $flow/clock.tcl

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/patch_before.txt

# slack that the stage aims for on its extracted wires, in ps. Setup keeps 10 ps on the changed paths, below the
# released paths' 20.9 ps at SS, which repair then leaves alone.
set setup_margin 10
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# every cell's master and place, by name
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# released cells keep their sizes and places; repair sizes new cells and buffers nets
proc hold_released {flag} {
  global released
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

# cells that are new or resized since the snapshot are legalized with all others locked, and nets on new,
# resized or moved cells lose their wires and are routed afresh
proc place_and_route {before stage} {
  global build
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
  puts "patch: $stage, [dict size $changed] nets routed afresh"
  global_route -end_incremental
  detailed_route -output_drc $build/patch_drc.rpt -verbose 1
  if {[file size $build/patch_drc.rpt] > 0} {
    error "patch: the route after $stage does not close; see $build/patch_drc.rpt"
  }
}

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

# released cells on paths short of the setup margin at SS take a faster Vt of the same cell, whose footprint and pins are
# the same, so that nothing moves or is rerouted
proc swap_vt {} {
  global released setup_margin
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -scene SS -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 3] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      set master [get_name [$inst cell]]
      if {![dict exists $released $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
      if {[regexp {^(SDF|DFF|ICG|TAP|BUF|HB|CKINV)} $master]} continue
      replace_cell $name ${base}SL
      incr swapped
    }
  }
  return $swapped
}

set released [snapshot]

# the fill leaves the rows, so that new cells can take free sites
remove_fillers
global_route -start_incremental

# the new synthesized logic, with the released scan flops and chains; cells that still serve stay, and new
# ones get a place near their nets. The new logic loads the released buffer trees, so slew and setup are
# repaired on the placement's estimate before anything is routed.
take_netlist $build/target.v
hold_released 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_released 0
place_and_route $released "patch"

# repair rounds on the extracted wires, for what the estimate missed
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_stage $build/patch_round$round.txt
  if {[misses] == 0} break
  set before [snapshot]
  global_route -start_incremental
  if {[worst_slack -max -scene SS] < $setup_margin} {
    puts "patch: round $round, [swap_vt] released cells take SLVT"
  }
  hold_released 1
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design
  }
  if {[tcl::mathfunc::min {*}[lmap corner {SS TT FF} {worst_slack -max -scene $corner}]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[tcl::mathfunc::min {*}[lmap corner {SS TT FF} {worst_slack -min -scene $corner}]] < $hold_margin} {
    repair_hold $hold_margin
  }
  hold_released 0
  place_and_route $before "round $round"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/patch_after.txt
if {[misses]} {
  puts "patch: timing is still short of the stage's margins after three rounds"
}

# what the ECO did to the released cells
set after [snapshot]
set added 0
set removed 0
set resized 0
set moved 0
set gone [open $build/patch_removed.txt w]
dict for {name cell} $released {
  if {![dict exists $after $name]} {
    incr removed
    puts $gone $name
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[lindex [dict get $after $name] 1] ne [lindex $cell 1]} {
    incr moved
    puts "patch: $name moved from [lindex $cell 1] to [lindex [dict get $after $name] 1]"
  }
}
foreach name [dict keys $after] {
  if {![dict exists $released $name]} {
    incr added
  }
}
close $gone
puts "patch: $added cells added, $removed removed, $resized resized, $moved moved"

check_placement -verbose
check_supplies
save eco
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/eco.v
