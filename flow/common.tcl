set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set flow [file dirname [info script]]
set_thread_count $::env(FLOW_THREADS)

# the release whose layout steps the flow takes (make's LAYOUT_VERSION): releases 1.0 and 1.1 are rebuilt with their
# own steps, byte for byte, and each later step is taken from the release that added it
proc layout_since {version} {
  if {![info exists ::env(LAYOUT_VERSION)] || $::env(LAYOUT_VERSION) eq ""} {
    error "LAYOUT_VERSION is not set"
  }
  expr {[package vcompare $::env(LAYOUT_VERSION) $version] >= 0}
}

# views: three Vt flavours and the SRAMs, slow corner
proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

proc read_libraries {{corner SS} {scene ""}} {
  global platform
  set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$to $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs have a typical view only, derated in the constraints
  read_liberty {*}$to $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$to $platform/lib/NLDM/fakeram_256x128.lib
}

# setup at SS, hold at FF, slew at TT: all three loaded for repair after the clock tree
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries $corner $corner
  }
}

# a stage that starts from the one before
proc load {stage {corners {}}} {
  global build
  if {[llength $corners]} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  read_db $build/$stage.odb
  read_constraints
  routing_layers
}

proc read_constraints {} {
  global flow
  read_sdc $flow/../constraints/viana_tsc.sdc
  source $::platform/setRC.tcl
  # flops keep their scan twins; narrow cells crowd the pins of M1 and M2
  set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
  if {[info exists ::env(ROUTER_SETUP)] && $::env(ROUTER_SETUP) ne ""} {
    source $::env(ROUTER_SETUP)
  }
}

# hold repair may also take the kit's delay cells, which give about twice a BUFx2's delay at FF, so that the
# inputs behind a 0 ps minimum budget need half the cells, and the through bus's chains draw less power
proc repair_hold {margin} {
  set delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# signals on M2 to M7, M1 only inside cells
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# every supply pin on its net, every net in one piece
proc check_supplies {} {
  global_connect
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net is not connected everywhere"
    }
  }
}

proc save {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}
