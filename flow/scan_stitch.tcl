set block [ord::get_db_block]
set chains 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the flops within a few cells before a net, as behind a synchronous reset gate
proc flops_before {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_scan_flop $inst]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# the flops whose data pins a flop's output reaches within a few cells
proc flops_after {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[is_scan_flop $sink]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $sink
          }
          continue
        }
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# scan flops by clock domain
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk cfg_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$source', neither clk nor cfg_clk"
  }
  dict set domain $inst $source
  lappend flops $inst
}

# synchronizers: a first stage takes one register of the other domain and nothing of its own, and its
# second stage takes nothing but the first. The second always follows the first in a chain, so that no
# chain ends on a first stage and a first stage feeds no flop but its second.
set follower {}
set followed {}
foreach inst $flops {
  set sources [flops_before [[$inst findITerm D] getNet]]
  if {[llength $sources] != 1} continue
  if {[dict get $domain [lindex $sources 0]] eq [dict get $domain $inst]} continue
  set after [flops_after $inst]
  if {[llength $after] != 1} continue
  set second [lindex $after 0]
  if {$second eq $inst || [dict exists $followed $second] || [dict get $domain $second] ne [dict get $domain $inst]} continue
  if {[flops_before [[$second findITerm D] getNet]] ne [list $inst]} continue
  dict set follower $inst $second
  dict set followed $second $inst
}
puts "scan_stitch: [dict size $follower] synchronizer first stages"

# units to order: a flop, or a first stage with the stages after it
proc unit_of {inst} {
  global follower
  set unit [list $inst]
  while {[dict exists $follower $inst]} {
    set inst [dict get $follower $inst]
    lappend unit $inst
  }
  return $unit
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# north along the western half of a column, back south along its eastern half
proc serpentine {units} {
  set keyed [lmap unit $units { concat [centre [lindex $unit 0]] [list $unit] }]
  set by_x [lsort -integer -index 0 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $north $south] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

set core_units {}
set config_units {}
foreach inst $flops {
  if {[dict exists $followed $inst]} continue
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_units [unit_of $inst]
  } else {
    lappend config_units [unit_of $inst]
  }
}

# chains 0 to 14 split the core flops west to east into columns of equal length
set core_units [lsort -integer -index 0 [lmap unit $core_units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
set core_total [tcl::mathop::+ {*}[lmap entry $core_units { llength [lindex $entry 1] }]]
set columns {}
set column {}
set count 0
set chain 0
foreach entry $core_units {
  lappend column [lindex $entry 1]
  incr count [llength [lindex $entry 1]]
  if {$chain < $chains - 2 && $count >= ($chain + 1) * $core_total / ($chains - 1)} {
    lappend columns $column
    set column {}
    incr chain
  }
}
lappend columns $column
lappend columns $config_units

proc connect_input {inst net} {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}

set chain 0
foreach column $columns {
  set order [serpentine $column]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    connect_input $inst $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts [format "scan_stitch: chain %2d on %-7s %5d flops" $chain [expr {$chain == $chains - 1 ? "cfg_clk" : "clk"}] [llength $order]]
  incr chain
}
