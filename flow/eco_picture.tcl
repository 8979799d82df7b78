set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(FLOW_BUILD)]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $build/final.def

# the ECO's rerouted nets and the spares that it took, over the cells with every other wire hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  dict set names [string map {\\ ""} [$net getName]] $net
}
set stream [open $build/spare_nets.txt]
set xs {}
set ys {}
while {[gets $stream name] >= 0} {
  set net [dict get $names $name]
  select -type Net -name [$net getName] -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
close $stream
foreach line [split [exec cat $build/spare_edits.tcl] \n] {
  if {[regexp {^spare_connect \{(spare_g[^\}]+)\} } $line -> name]} {
    select -type Inst -name $name -highlight 1
  }
}
set unit [$block getDbUnitsPerMicron]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - 5}] [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - 5}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + 5}] [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + 5}]]
puts "eco picture: $area um"
save_image -area $area -width 800 $build/eco.png
