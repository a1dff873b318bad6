# Global route congestion picture

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Load the router's capacity and usage per gcell and layer into the DEF's gcell grid
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion picture: [file tail $::env(PICTURE_DEF)] has no GCELLGRID"
}
set tech [ord::get_db_tech]
set loaded 0
set over 0
set in [open $::env(PICTURE_GCELLS)]
while {[gets $in line] >= 0} {
  switch -- [lindex $line 0] {
    grid {
      set size "[llength [$grid getGridX]] x [llength [$grid getGridY]]"
      if {[lrange $line 1 3] ne $size} {
        error "congestion picture: the usage is on a grid of [lrange $line 1 3], the DEF on $size"
      }
    }
    gcell {
      lassign $line tag column row x y layer capacity usage
      $grid setCapacity [$tech findLayer $layer] $column $row $capacity
      $grid setUsage [$tech findLayer $layer] $column $row $usage
      incr loaded
    }
    over {
      incr over
    }
  }
}
close $in
if {$loaded == 0} {
  error "congestion picture: no gcell in [file tail $::env(PICTURE_GCELLS)]"
}
puts "congestion picture: $loaded gcell layers loaded, $over edges over the adjusted capacity"

# Draw usage over capacity from 95 to 105 %, where blocked tracks count as used
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing DisplayMin 95
gui::set_heatmap Routing DisplayMax 105
gui::set_heatmap Routing ShowLegend 1
set options [list -display_option {{Heat Maps/Routing Congestion} true}]
foreach control {{Nets/Power} {Nets/Ground}} {
  lappend options -display_option [list $control false]
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "congestion picture: [file tail $::env(PICTURE_FILE)] written"
