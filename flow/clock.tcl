# the registers that a port reaches with no register between, by instance name
proc port_registers {} {
  set inputs [get_ports -quiet {adc_* dac_in_* cfg_in_data_i* cfg_in_valid_i cfg_in_last_i cfg_out_ready_i rst_n cfg_rst_n}]
  set outputs [all_outputs]
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set found [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} continue
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}

# latency, skew and port-register spread of each clock at each corner, and clock-pin slew at TT
proc report_tree {file} {
  set ports [port_registers]
  set out [open $file w]
  foreach clock {clk cfg_clk} {
    set window [expr {$clock eq "clk" ? 50.0 : 200.0}]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set worst 0.0
      set worst_pin ""
      set over 0
      set counted 0
      dict for {pin time} $pins {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        incr counted
        set off [expr {abs($time - $mean)}]
        if {$off > $window} {
          incr over
        }
        if {$off > $worst} {
          set worst $off
          set worst_pin [get_full_name $pin]
        }
      }
      puts $out [format "%-8s %-3s sinks %5d latency mean %6.1f min %6.1f max %6.1f skew %5.1f ps; port registers %4d, worst %5.1f ps off the mean (%s), %d over %.0f ps" \
        $clock [lindex [split $corner _] end] [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $counted $worst $worst_pin $over $window]
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "clock-pin slew, largest over the corners: %.1f ps at %s" $worst $worst_pin]
  close $out
  puts [exec cat $file]
}

# worst setup and hold at each corner, and the limits
proc report_stage {file} {
  set out [open $file w]
  foreach corner {SS TT FF} {
    puts $out [format "%-3s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec cat $file]
}
