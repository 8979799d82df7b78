source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
# the speed grade's suffix: empty for the requirements' 1.0 GHz, _1100 for the 1,100 MHz grade's timing model
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]
set views $build/views
file mkdir $views

# one corner a session: with several loaded, a view can take another corner's clock-to-output
read_libraries $corner
read_db $build/final.odb

# the views' constraints leave out the ports' driving cells, which name the slow library and would
# otherwise be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $build/views.sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name viana_tsc${grade}_$corner $views/viana_tsc${grade}_$corner.lib
if {$grade ne ""} {
  exit
}
write_spef $views/viana_tsc_$corner.spef

# the corner-free views once, with the slow corner
if {$corner eq "SS"} {
  # every routing layer in use is blocked over the whole die, so the parent routes nothing through it below M8
  write_abstract_lef -bloat_occupied_layers $views/viana_tsc.lef
  set physical {TAPCELL_ASAP7_75t_R}
  foreach vt {R L SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $views/viana_tsc.v
}
