source [file dirname [info script]]/common.tcl
load scan
source $build/plan.tcl

# release 1.2: spare-cell groups for metal-only changes, before any repair so that legalization finds their sites
if {[layout_since 1.2]} {
  source $flow/spares.tcl
}

# a buffer at every port, kept inside the through-bus fences
estimate_parasitics -placement
buffer_ports
source $flow/fences.tcl

# buffer_ports passes over inputs under case analysis, such as test_mode
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name [$net getName]_port -net_name [$net getName]_buffered
}

# slew, capacitance and fanout, scan_en's tree among them
repair_design

# setup by the placed wires, ideal clocks; hold waits for the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save placed
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/placed.v
