# gatesyn tools/synth.tcl TAPS OUTPUT_FOLDER SOURCES..
set taps [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out

set_thread_count 4

# slow corner, RVT first: its units and its flops lead, LVT and SLVT only where timing pays
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef

# flops must have a scan twin (DFFHQNxN to SDFHxN after the floorplan), so the Q flops go.
# The reset synchronizers are plain flops too, and the only ones left outside the chains.
# Narrow cells crowd the pins of M1 and M2, as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top viana_tsc -parameter TAPS=$taps {*}$sources
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/viana_tsc.sdc

# the goal beside the clock, when the Makefile gives one (release 2.0: area, which keeps the faster adders only
# where paths need them)
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize -effort high {*}$goal -stages $out/stages
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $out/synth.v
