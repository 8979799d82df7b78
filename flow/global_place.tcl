source [file dirname [info script]]/common.tcl
load floorplan

global_placement -timing_driven -routability_driven -density 0.60

save global
