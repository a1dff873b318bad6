# Memory test change: fill and final database

source [file join [file dirname [info script]] .. rne_top setup.tcl]
load_stage eco_routed
set ::clock_tree_built 1

# Fill every gap in the rows, beside the taps
filler_placement $settings(fillers)
global_connect
check_placement

# Stop on a row that the fill left open
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set covered 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$inst isPlaced]} {
    set box [$inst getBBox]
    set covered [expr {$covered + double([$box dx]) * [$box dy]}]
  }
}
set units [$block getDbUnitsPerMicron]
set open [expr {($row_area - $covered) / $units / $units}]
if {$open > 0.001} {
  error [format "final: %.3f um2 of the rows is left open" $open]
}
puts "final: every row filled"

save_stage final 0
