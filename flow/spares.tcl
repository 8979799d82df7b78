# Spare-cell groups for metal-only ECOs, placed after global placement over the core where logic lives, twice as
# dense over the estimator, whose update rules are the likeliest to change. Each group holds gates for a change of a
# few gates: two-input NAND, NOR, AND, OR and XOR, an AND-OR-invert, an AND-OR (with an inverter on its select it is
# a two-input multiplexer: the kit has no multiplexer cell), an OR-AND-invert, inverters, buffers and two flops.
# Every input is tied low through the group's own tie cells; outputs stay open. Names start with spare_g<NNN>_, so
# that an ECO script finds a group by name and place. RVT throughout, the lowest leakage of the three flavours.

# release 3.0's compact core has fewer tiles of 24 um, so it takes a smaller tile (SPARE_TILE) to keep the plan's
# count of groups
set spare_tile [expr {[info exists ::env(SPARE_TILE)] ? $::env(SPARE_TILE) : 24.0}]
set spare_min_cells 150
set spare_cells {
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  xor2 XOR2x2 1
  aoi22 AOI22x1 1
  ao22 AO22x1 1
  oai21 OAI21x1 1
  inv INVx2 2
  buf BUFx2 2
  flop DFFHQNx1 2
}
# loads on one tie cell
set spare_tie_loads 17

# the synthesized hierarchy survives in the registers' names (gates are numbered), so a tile's unit is that of most
# of its registers
proc spare_unit {name} {
  if {[regexp {^u_(correlator|history|lms|loader)\.} $name]} {
    return estimator
  }
  if {[regexp {^(u_|g_lane)} $name]} {
    return other
  }
  return unnamed
}

# logic cells of each tile, counted by unit, with the sum of their centres
proc spare_tiles {} {
  global spare_tile
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set key [list [expr {int(($x - [$core xMin] / double($unit)) / $spare_tile)}] \
                  [expr {int(($y - [$core yMin] / double($unit)) / $spare_tile)}]]
    set kind [spare_unit [$inst getName]]
    foreach field [list count $kind sx sy] value [list 1 1 $x $y] {
      if {[dict exists $tiles $key $field]} {
        dict set tiles $key $field [expr {[dict get $tiles $key $field] + $value}]
      } else {
        dict set tiles $key $field $value
      }
    }
  }
  return $tiles
}

# the places of the groups: a tile with enough logic gets one at the centre of its cells; a tile mostly of the
# estimator gets two, at the centres of its west and east halves
proc spare_places {tiles} {
  global spare_tile spare_min_cells
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set places {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set count [dict get $tiles $key count]
    if {$count < $spare_min_cells} continue
    set cx [expr {[dict get $tiles $key sx] / $count}]
    set cy [expr {[dict get $tiles $key sy] / $count}]
    set estimator [expr {[dict exists $tiles $key estimator] ? [dict get $tiles $key estimator] : 0}]
    set other [expr {[dict exists $tiles $key other] ? [dict get $tiles $key other] : 0}]
    if {$estimator > $other} {
      set x0 [expr {[$core xMin] / double($unit) + [lindex $key 0] * $spare_tile}]
      lappend places [list [expr {$x0 + 0.25 * $spare_tile}] $cy estimator]
      lappend places [list [expr {$x0 + 0.75 * $spare_tile}] $cy estimator]
    } else {
      lappend places [list $cx $cy other]
    }
  }
  return $places
}

proc spare_groups {} {
  global spare_cells spare_tie_loads
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set places [spare_places [spare_tiles]]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set group 0
  set counts [dict create]
  foreach place $places {
    lassign $place x y kind
    set prefix [format "spare_g%03d" $group]
    set loads {}
    set members {}
    foreach {name cell number} $spare_cells {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
            lappend loads $iterm
          }
        }
        dict incr counts $cell
      }
    }
    # tie cells, each for at most spare_tie_loads inputs
    set ties [expr {([llength $loads] + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master ${prefix}_tielo_$tie]
      lappend members $inst
      dict incr counts TIELOx1
      set net [odb::dbNet_create $block ${prefix}_lo$tie]
      [$inst findITerm L] connect $net
      foreach iterm [lrange $loads [expr {$tie * $spare_tie_loads}] [expr {($tie + 1) * $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
    }
    # the group in a small cluster at its place; legalization spreads it into the free sites nearby
    set index 0
    foreach inst $members {
      set dx [expr {($index % 4) * 1.0 - 1.5}]
      set dy [expr {($index / 4) * 0.27 - 0.6}]
      $inst setLocation [expr {round(($x + $dx) * $unit)}] [expr {round(($y + $dy) * $unit)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts [format "spares: group %s (%s) at %.1f %.1f um, %d cells" $prefix $kind $x $y [llength $members]]
    incr group
  }
  set total 0
  dict for {cell number} $counts {
    incr total $number
  }
  puts "spares: $group groups, $total cells: [lsort -stride 2 [dict get $counts]]"
}

spare_groups
# the gates and tie cells stay as placed by every repair; the flops stay free for the tree builder, and take no
# clock since their clock pins are tied low
set_dont_touch [get_cells -quiet {spare_g*_tielo_* spare_g*_nand2_* spare_g*_nor2_* spare_g*_and2_* spare_g*_or2_* \
  spare_g*_xor2_* spare_g*_aoi22_* spare_g*_ao22_* spare_g*_oai21_* spare_g*_inv_* spare_g*_buf_*}]
set_dont_touch [get_nets -quiet spare_g*_lo*]
