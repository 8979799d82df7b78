# through-bus stage one sits just inside the north pins, stage two just inside the south pins

proc is_stage_cell {inst} {
  regexp {^(SDF|DFF|BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# cells between the ports and their registers, registers included; buffers and inverters are followed
proc stage_cells {pattern direction} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set sink [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$sink || ![is_stage_cell $inst]} continue
          dict set found [$inst getName] $inst
          if {![is_repeater $inst]} continue
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  dict values $found
}

proc fence {name box cells} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $unit)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
  }
  set group [$block findGroup $name]
  set added 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "fence $name: $added cells added, [llength [$group getInsts]] in all"
}

fence through_stage_one $stage_one_fence [stage_cells dac_in_* in]
fence through_stage_two $stage_two_fence [stage_cells dac_out_* out]
