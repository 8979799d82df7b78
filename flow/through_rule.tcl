# Release 1.2: the through bus's wires from stage one (north) to stage two (south) at twice the layers' spacing.
# Each of the 256 bits runs about 150 um and toggles in all three workloads; most of its capacitance is to the
# neighbouring wires, which the wider spacing lowers. The nets are found from the stage-one registers through the
# buffers and inverters to the stage-two registers.

create_ndr -name through_spacing -spacing {M2:M7 *2}

proc through_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match {u_through.first_data*} [$inst getName]]} continue
    set frontier [list $inst]
    while {[llength $frontier]} {
      set next {}
      foreach driver $frontier {
        foreach iterm [$driver getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          if {[dict exists $found [$net getName]]} continue
          dict set found [$net getName] $net
          foreach sink [$net getITerms] {
            set other [$sink getInst]
            if {$other eq $driver || ![$sink isInputSignal]} continue
            if {[regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} {
              lappend next $other
            }
          }
        }
      }
      set frontier $next
    }
  }
  dict values $found
}

set through_count 0
foreach net [through_nets] {
  assign_ndr -ndr through_spacing -net [$net getName]
  incr through_count
}
puts "through_rule: $through_count through-bus nets at twice the spacing"
