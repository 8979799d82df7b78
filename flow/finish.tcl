source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load eco {SS TT FF}
source $flow/clock.tcl

# filler cells close every gap in the rows, each flavour's own beside its cells; no decap, which can break
# spacing to routed wires
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# a metal-only ECO keeps the start layout's fill with every other cell
if {![layout_since 1.3] || [layout_since 2.0]} {
  filler_placement $fillers
}
check_placement -verbose
check_supplies
save final

# the hand-off netlist: no taps or fillers
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# final figures: router markers, then timing and the clock tree on extracted wires
detailed_route -check_only -output_drc $build/final_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $build/final_timing.txt
report_tree $build/final_tree.txt
