source [file dirname [info script]]/common.tcl
set mode $::env(SIGNOFF_MODE)

# the constraints as the project reads them, with the port budgets resolved against the slow corner's tree
read_libraries SS
read_db $build/final.odb
read_spef $build/views/viana_tsc_SS.spef
set ::clock_tree_built 1
read_sdc $flow/../constraints/viana_tsc.sdc

write_sdc $build/views/viana_tsc_$mode.sdc
