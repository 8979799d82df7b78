source [file dirname [info script]]/common.tcl
load placed {SS TT FF}
source $flow/clock.tcl

# clock wires go on M5, whose resistance is well under the platform's estimate
set_wire_rc -clock -layer M5

# each SRAM's wrapper gate goes beside the macro's clock pin, which sits at the macro's north end by
# the pin edge, and is sized for the pin, so that the gated clock has a short wire and a sharp edge
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] does not come from a clock gate"
  }
  $gate swapMaster $gate_master
  set box [$pin getBBox]
  set outline [$inst getBBox]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - 2 * $unit}]
  } else {
    set x [expr {[$outline xMax] + round(0.5 * $unit)}]
  }
  $gate setLocation $x [expr {[$box yMin] - 2 * $unit}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# SRAM clock pins leave the tree while it is built. The builder would put the macros on a tree of their
# own, clocked well ahead of the registers; hung back on their wrapper gates they follow the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# one tree for clk and one for cfg_clk, LVT buffers, skew bounded for the port registers
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 40 \
  -max_sink_slew 60

foreach entry $macro_clocks {
  lassign $entry inst net
  [$inst findITerm clk] connect $net
}
detailed_placement
check_supplies

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $flow/../constraints/viana_tsc.sdc
estimate_parasitics -placement

# slew and load, then setup at SS and hold at FF, with the SRAM inputs' 50 ps among the hold checks
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_hold 5

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_tree $build/cts_tree.txt
report_stage $build/cts_timing.txt

save cts
