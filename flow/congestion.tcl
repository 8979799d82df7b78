source [file dirname [info script]]/common.tcl

# a copy of the global-route stage's database, which is never saved back
read_db $build/global_route.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $build/global_route.odb holds no global-route grid"
}
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]

# tracks across each grid cell in the layer's direction, and those taken by the router's reserve,
# blockages and wires
set out [open $build/congestion.tsv w]
puts $out "layer\tx0\ty0\tx1\ty1\tcapacity\tusage"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set tracks 0
  set taken 0
  set worst {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [expr {[lindex $xs $i] / double($unit)}]
    set x1 [expr {[lindex $xs [expr {$i + 1}]] / double($unit)}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity <= 0} continue
      set usage [$grid getUsage $layer $i $j]
      set y0 [expr {[lindex $ys $j] / double($unit)}]
      set y1 [expr {[lindex $ys [expr {$j + 1}]] / double($unit)}]
      puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g" [$layer getName] $x0 $y0 $x1 $y1 $capacity $usage]
      set tracks [expr {$tracks + $capacity}]
      set taken [expr {$taken + $usage}]
      if {$usage > $capacity} {
        lappend worst [list [expr {$usage - $capacity}] [format "(%.2f, %.2f) %g of %g" $x0 $y0 $usage $capacity]]
      }
    }
  }
  if {$tracks == 0} continue
  puts [format "%s: %.0f tracks, %.0f taken (%.1f%%), %d cells over" [$layer getName] $tracks $taken \
    [expr {100.0 * $taken / $tracks}] [llength $worst]]
  foreach cell [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    puts "  [lindex $cell 1]"
  }
}
close $out
puts "wrote $build/congestion.tsv"
