# sta keeps its thread count in its own namespace
interp alias {} set_thread_count {} sta::set_thread_count
source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set views $build/views

read_libraries $corner
if {$side eq "flat"} {
  read_verilog $views/viana_tsc.v
  link_design viana_tsc
  read_spef $views/viana_tsc_$corner.spef
} else {
  read_liberty $views/viana_tsc_$corner.lib
  read_verilog $::env(VIEW_WRAPPER)
  link_design viana_tsc_model
}
set ::clock_tree_built 1
read_sdc $flow/../constraints/viana_tsc.sdc

# the bare model: its arcs alone, without the constraints' derates and uncertainty
if {$side eq "bare"} {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
}

# registers that the port budgets count from
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference pin $key"
}

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc external_arrival {end} {
  [[$end path] start_path] arrival
}

proc clock_name {end} {
  set clock [$end target_clk]
  expr {$clock eq "NULL" ? "none" : [get_name $clock]}
}

proc is_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

# one line a path end: setup and hold against the clock edge at its source, clock-to-output from it, and a
# reset's delay to an output that it reaches without a register
set rows [open $::env(VIEW_TIMING_OUT) w]
puts $rows "port\tfigure\tclock\tps"

foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 4] {
    if {[$end is_unconstrained] || [is_port [$end pin]]} continue
    set clock [$end target_clk]
    set latest [expr {[external_arrival $end] + [$end slack]}]
    # a bound that ends on a pin without a clock has no setup to compare, and is listed with its latest arrival
    if {$clock eq "NULL"} {
      puts $rows "$name\tunclocked\t[get_full_name [$end pin]]\t[picoseconds $latest]"
      continue
    }
    puts $rows "$name\tsetup\t[get_name $clock]\t[picoseconds [expr {[$clock period] - $latest}]]"
  }
  foreach end [find_timing_paths -from $port -path_delay min -group_path_count 4] {
    if {[$end is_unconstrained] || [is_port [$end pin]]} continue
    set earliest [expr {[external_arrival $end] - [$end slack]}]
    puts $rows "$name\thold\t[clock_name $end]\t[picoseconds $earliest]"
  }
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach delay {max min} {
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 4 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      if {[$end is_unconstrained]} continue
      if {[is_port [[[$end path] start_path] pin]]} {
        set start [get_full_name [[[$end path] start_path] pin]]
        set through [expr {[$end data_arrival_time] - [external_arrival $end]}]
        puts $rows "$start\tthrough_$delay\t$name\t[picoseconds $through]"
      } else {
        puts $rows "$name\toutput_$delay\t[clock_name $end]\t[picoseconds [$end data_arrival_time]]"
      }
    }
  }
}
close $rows
