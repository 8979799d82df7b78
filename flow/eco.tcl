source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load route {SS TT FF}
source $flow/clock.tcl

# timing on the routed wires, as sign-off extracts them
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/eco_before.txt

# slack that counts as met, in ps; a larger margin forces a round on a database that meets timing
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Sign-off times each corner in a session of its own, so its port budgets count from the register nearest that
# corner's mean arrival, while this session holds three corners and takes one register for all. On run 13 an
# input's hold at FF read 5.3 ps better here than at sign-off, against at most 0.5 ps on register paths (timing
# correlation), so the inputs keep 11 ps here and sign-off keeps the flow's 5 ps.
set port_hold_margin 11
set inputs [get_ports {adc_sample_i* adc_ref_i* adc_valid_i dac_in_data_i* dac_in_valid_i cfg_in_data_i* cfg_in_valid_i
                       cfg_in_last_i cfg_out_ready_i scan_in*}]

# worst slack of the paths from a port at one corner, empty where none is timed
proc port_slack {port delay corner} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $delay -scene $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# inputs short of the port margin at FF whose setup can take a delay cell
proc short_inputs {} {
  global inputs port_hold_margin
  set short {}
  foreach port $inputs {
    set hold [port_slack $port min FF]
    if {$hold ne "" && $hold < $port_hold_margin && [port_slack $port max SS] >= 100} {
      lappend short $port
    }
  }
  return $short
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
  incr count [llength [short_inputs]]
  return $count
}

# signal nets on an instance's pins
proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# nets named in a router report
proc report_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $file]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# the routed database goes on unchanged when nothing fails
if {[misses] == 0} {
  puts "eco: setup, hold, slew and capacitance are met on the routed database; nothing to mend"
} else {
  set started [clock seconds]
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Port pins were placed centred on the die edge, half outside it. A detailed route on the routed
  # database drops port nets wherever it reworks the edge, untouched ones too, so each pin is cut back to
  # its part inside the die before anything is routed.
  set clipped 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set outside 0
      foreach box [$bpin getBoxes] {
        set x0 [expr {max([$box xMin], [$die xMin])}]
        set y0 [expr {max([$box yMin], [$die yMin])}]
        set x1 [expr {min([$box xMax], [$die xMax])}]
        set y1 [expr {min([$box yMax], [$die yMax])}]
        if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
          set outside 1
        }
        lappend shapes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
      }
      if {!$outside} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
      incr clipped
    }
  }
  puts "eco: $clipped port pins cut back to the die"

  # cells as routed
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  # each repair runs only for what misses, because the hold repair also pads endpoints that meet hold narrowly
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design
  }
  if {[tcl::mathfunc::min {*}[lmap corner {SS TT FF} {worst_slack -max -scene $corner}]] < $setup_margin} {
    repair_timing -setup -setup_margin [expr {max(5, $setup_margin)}]
  }
  if {[tcl::mathfunc::min {*}[lmap corner {SS TT FF} {worst_slack -min -scene $corner}]] < $hold_margin} {
    repair_hold [expr {max(3, $hold_margin)}]
  }

  # endpoints that hold repair left behind get a buffer of their own ahead of the pin
  set added 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < $hold_margin} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
      incr added
    }
  }
  puts "eco: $added hold buffers put in by hand"

  # a delay cell between each short input and its loads, up to three
  set port_cells 0
  foreach round {1 2 3} {
    set short [short_inputs]
    foreach port $short {
      set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $loads -buffer_name eco_port -net_name eco_port
      incr port_cells
    }
  }
  puts "eco: $port_cells delay cells on inputs short of $port_hold_margin ps of hold at FF; [llength [short_inputs]] left"

  # only new and resized cells are legalized; every other cell is locked where it was routed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets on new, resized or moved cells lose their wires and are routed afresh, since the router would
  # keep a wire that ends short of a changed pin
  set new 0
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr new
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
    foreach net [instance_nets $inst] {
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $new cells added, $resized resized, $moved moved; [dict size $changed] nets routed afresh"

  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1

  # nets left open, touched or not (a pin without access, DRT-1231), lose their wires and are routed again,
  # twice at most
  for {set pass 1} {$pass <= 2 && [file size $build/eco_drc.rpt] > 0} {incr pass} {
    set nets [report_nets $build/eco_drc.rpt]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: route pass [expr {$pass + 1}] on [llength $nets] nets named in the router's report"
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  if {[file size $build/eco_drc.rpt] > 0} {
    error "eco: the route after the repair does not close; see $build/eco_drc.rpt"
  }
  check_placement -verbose
  check_supplies

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_stage $build/eco_after.txt
  puts "eco: round took [expr {[clock seconds] - $started}] s"
}

save eco
