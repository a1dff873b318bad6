# Global route usage per gcell

read_db $::env(GCELL_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "gcell usage: [file tail $::env(GCELL_ODB)] has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# Take the gcells whose origin lies in the box
lassign [lmap value $::env(GCELL_BOX) {expr {round($value * $units)}}] x0 y0 x1 y1
set columns {}
for {set index 0} {$index < [llength $grid_x]} {incr index} {
  set x [lindex $grid_x $index]
  if {$x >= $x0 && $x < $x1} {
    lappend columns $index
  }
}
set rows {}
for {set index 0} {$index < [llength $grid_y]} {incr index} {
  set y [lindex $grid_y $index]
  if {$y >= $y0 && $y < $y1} {
    lappend rows $index
  }
}

# Write capacity and usage of every layer, and sum each direction
# The router stores its adjustment and the obstructions as usage, so an edge is
# over the adjusted capacity where usage exceeds capacity.
set out [open $::env(GCELL_REPORT) w]
puts $out "database [file normalize $::env(GCELL_ODB)]"
puts $out "grid [llength $grid_x] x [llength $grid_y]"
puts $out "step [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / $units}] um"
puts $out "fields x_index y_index x_um y_um layer capacity usage"
set over {}
set over_tracks 0
foreach column $columns {
  foreach row $rows {
    set x [expr {[lindex $grid_x $column] / $units}]
    set y [expr {[lindex $grid_y $row] / $units}]
    array unset capacity
    array unset usage
    array unset detail
    foreach layer $layers {
      set direction [$layer getDirection]
      set layer_capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set layer_usage [expr {int([$grid getUsage $layer $column $row])}]
      puts $out [format "gcell %d %d %.3f %.3f %s %d %d" $column $row $x $y [$layer getName] $layer_capacity $layer_usage]
      incr capacity($direction) $layer_capacity
      incr usage($direction) $layer_usage
      if {$layer_usage > $layer_capacity} {
        lappend detail($direction) "[$layer getName] +[expr {$layer_usage - $layer_capacity}]"
      }
    }
    foreach direction [array names capacity] {
      if {$usage($direction) > $capacity($direction)} {
        incr over_tracks [expr {$usage($direction) - $capacity($direction)}]
        lappend over [format "over %-10s %4d %4d  x %7.3f  y %7.3f  capacity %3d usage %3d  %s" [string tolower $direction] \
          $column $row $x $y $capacity($direction) $usage($direction) [join $detail($direction) ", "]]
      }
    }
  }
}
foreach line $over {
  puts $out $line
}
puts $out "[llength $over] gcell edges over the adjusted capacity by $over_tracks tracks"
close $out
puts "gcell usage: [llength $over] gcell edges over the adjusted capacity by $over_tracks tracks in the box"
puts [join $over \n]
