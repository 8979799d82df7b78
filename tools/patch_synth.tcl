# gatesyn tools/patch_synth.tcl DIFFERENCE.v DIFFERENCE.sdc NETLIST.v CELLS..
set source [lindex $argv 0]
set constraints [lindex $argv 1]
set out [lindex $argv 2]
set cells [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1

# the spare cells are RVT; only their functions may be used
foreach part {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${part}_RVT_SS_nldm_2*.lib.gz]
}
set_dont_use *
unset_dont_use $cells

read_rtl -top spare_patch $source
read_sdc $constraints
synthesize -effort high
report_cell_usage -flat
write_netlist -flat -noattr $out
