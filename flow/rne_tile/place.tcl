# Tile placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
load_stage pdn

# Place once for the scan order
global_placement -density $settings(place_density)

# Stitch the segments by location, a band of flops each, matched to the pins from south to north
set block [ord::get_db_block]
set segments {}
foreach entry $settings(scan_pairs) {
  lassign $entry west east direction
  for {set bit 0} {$bit < $settings(scan_segments_per_direction)} {incr bit} {
    set west_pin $west\[$bit\]
    set east_pin $east\[$bit\]
    set y [[$block findBTerm $west_pin] getBBox]
    set y [expr {([$y yMin] + [$y yMax]) / 2}]
    if {$direction eq "east"} {
      lappend segments [list $y $west_pin $east_pin east]
    } else {
      lappend segments [list $y $east_pin $west_pin west]
    }
  }
}
set segments [lsort -integer -index 0 $segments]
set bands [scan_bands [scan_flops] [llength $segments]]
foreach segment $segments band $bands {
  lassign $segment y in_port out_port direction
  set order [serpentine $band]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  stitch_segment $in_port $out_port $order
}

# Buffer each scan output, whose last flop also drives logic inside
set buffer_master [[ord::get_db] findMaster $settings(scan_out_buffer)]
foreach bterm [$block getBTerms] {
  if {![string match scan_out_* [$bterm getName]]} {
    continue
  }
  set flop_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set port_net [odb::dbNet_create $block $name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
}
global_connect

# Place again with timing and routes in view
global_placement -timing_driven -routability_driven -density $settings(place_density)

# Buffer every input, so that hold repair pads behind the buffer and no pin
# meets logic; a clock gate's enable on res_in_valid was left bare and
# missed hold at FF by 3.5 ps. Then repair slew, load and fanout, scan
# enable included.
buffer_ports -inputs
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Put the spare islands on a grid over the core, into free sites, fixed and
# kept through every later repair
source [file join $::repo_dir flow lib spares.tcl]
set site_map [spare_site_map]
set core [$block getCoreArea]
lassign $settings(spare_grid) columns rows
set island 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    spare_island site_map g[format %02d $island] [expr {round($x)}] [expr {round($y)}] $settings(spare_recipe)
    incr island
  }
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: [keep_open_outputs_free [insts_matching spare_*]] open outputs kept free on M2"
check_placement -verbose
report_spares [file join $::report_dir spares.rpt]

estimate_parasitics -placement
save_stage placed
check_placed_design
