source [file dirname [info script]]/common.tcl
read_lefs
read_libraries
read_verilog $build/synth.v
link_design viana_tsc
read_constraints
source $build/plan.tcl

# outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
routing_layers

# history SRAMs along the north edge in name order, the coefficient SRAM in the north-east corner
set history [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] { get_full_name $cell }]]
set coef [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] { get_full_name $cell }]
if {[llength $history] != 4 || [llength $coef] != 1} {
  error "floorplan: expected 4 fakeram_256x64 and 1 fakeram_256x128, found [llength $history] and [llength $coef]"
}
foreach name $history place $history_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
lassign $coef_place x y orient
place_macro -macro_name $coef -location [list $x $y] -orientation $orient -exact

# each macro inside the core and clear of the others
set core [[ord::get_db_block] getCoreArea]
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# scan twins, before the grid connects their supplies
source $flow/scan_swap.tcl

# taps, then the power grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1 -halo_width_y 1
source $flow/power.tcl
check_supplies

# pins by interface
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}

# through-bus stages fenced inside their pins
source $flow/fences.tcl

# soft blockages keep the placer's logic out of the SRAM pin channels, which leaves room for hold buffers
foreach box $keepouts {
  create_blockage -region $box -soft
}

save floorplan
