source [file dirname [info script]]/common.tcl
read_lefs
read_libraries
read_def $build/final.def
read_sdc $flow/../constraints/viana_tsc.sdc
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# setup-side paths of each exception, one per endpoint; the hold exceptions share their start points
set exceptions {
  clk_to_cfg_clk {-from [get_clocks clk] -to [get_clocks cfg_clk]}
  cfg_clk_to_clk {-from [get_clocks cfg_clk] -to [get_clocks clk]}
  rst_n {-from [get_ports rst_n]}
  cfg_rst_n {-from [get_ports cfg_rst_n]}
}

set list [open $build/exception_endpoints_$mode.tsv w]
set summary [open $build/exception_endpoints_$mode.txt w]
foreach {name selection} $exceptions {
  set paths [find_timing_paths {*}[subst $selection] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set groups [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $list "$name\t$endpoint\t$startpoint"

    # group by the top-level instance and the pin
    if {[regexp {^([^.]+)\..*/([^/]+)$} $endpoint -> unit pin] || [regexp {^([^/]+)/([^/]+)$} $endpoint -> unit pin]} {
      regsub -all {\[\d+\]} $unit {[*]} unit
    } else {
      set unit port
      set pin $endpoint
    }
    dict incr groups "$unit $pin"
  }
  puts $summary "$mode $name: [llength $paths] endpoints"
  foreach group [lsort [dict keys $groups]] {
    puts $summary [format "  %6d  %s" [dict get $groups $group] $group]
  }
}
close $list
close $summary
