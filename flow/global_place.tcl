source [file dirname [info script]]/common.tcl
load floorplan

# release 3.0's compact outline gives its own target density
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -routability_driven -density $density

save global
