# Array clock and scan enable trees

# Find the tiles, grouped into columns by the x of a pin, west to east.
# Each column is a list {x iterms}, x in database units.
proc tile_columns {tile_master pin_name} {
  set columns [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "array tree: no shape for [$inst getName]/$pin_name"
    }
    dict lappend columns $x $iterm
  }
  set result {}
  foreach x [lsort -integer [dict keys $columns]] {
    lappend result [list $x [dict get $columns $x]]
  }
  return $result
}

# Find the rows that run the whole length of the channel between the tile
# rows, south to north; the tiles' halos cut the others short
proc channel_rows {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion array_channel] getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMin] && [$bounds yMax] <= [$box yMax] &&
        [$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax] &&
        [$bounds dx] > 0.9 * [$box dx]} {
      lappend rows [list $row [$bounds yMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
}

# Find the east edge of the strip's rows beside the channel between the
# tile rows, where the trees leave the strip
proc strip_east_edge {} {
  set block [ord::get_db_block]
  set channel_box [lindex [[$block findRegion array_channel] getBoundaries] 0]
  set edge 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$channel_box xMin] && [$bounds yMin] >= [$channel_box yMin] && [$bounds yMax] <= [$channel_box yMax]} {
      set edge [expr {max($edge, [$bounds xMax])}]
    }
  }
  if {$edge == 0} {
    error "array tree: no strip rows beside the channel"
  }
  return $edge
}

# Put a buffer on the site nearest x in the row at y. Cells inside the
# channel join its fence group, the others are left to the strip's rows.
proc place_tree_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "array tree: no cell $master_name"
  }
  set row ""
  foreach candidate [$block getRows] {
    set bounds [$candidate getBBox]
    if {[$bounds yMin] == $y && [$bounds xMin] <= $x && $x < [$bounds xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "array tree: no row at ($x, $y) for $name"
  }
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set site_x [expr {$origin_x + (($x - [$master getWidth] / 2 - $origin_x) / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $y
  $inst setPlacementStatus PLACED
  set channel [[$block findRegion array_channel] getBoundaries]
  set box [lindex $channel 0]
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    [$block findGroup array_channel] addInst $inst
  }
  return $inst
}

# Drive a new net, named after the buffer, from its output
proc buffer_output_net {inst} {
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_net]
  [$inst findITerm Y] connect $net
  return $net
}

proc move_to_net {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Build a buffer tree along the channel: a trunk from start_x in the strip
# to the middle of the array, then a binary tree of equal depth down to one
# leaf buffer at each column, which drives the column's pins. Each level
# sits on its own row, row_offset from the channel's middle row plus
# row_step per level. An extra leaf
# in the strip beside the first column takes extra_iterms from the parent
# of that column's leaf. The tree's nets get the routing rule ndr where one
# is given. Returns a dict of the leaves by column, the extra leaf and
# every cell of the tree.
proc build_channel_tree {name source_net columns extra_iterms start_x row_offset row_step leaf_master node_master trunk_master trunk_step ndr} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows [channel_rows]
  if {[llength $rows] == 0} {
    error "array tree: the channel has no rows"
  }
  set row_y {}
  foreach row $rows {
    lappend row_y [lindex [$row getOrigin] 1]
  }
  set row_base [expr {[llength $rows] / 2 + $row_offset}]
  set top_level [expr {$row_base + (int(ceil(log([llength $columns]) / log(2))) + 1) * $row_step}]
  if {$row_base < 0 || $row_base >= [llength $rows] || $top_level < 0 || $top_level >= [llength $rows]} {
    error "array tree: $name needs rows $row_base to $top_level of the channel's [llength $rows]"
  }
  set channel_box [lindex [[$block findRegion array_channel] getBoundaries] 0]
  set cells {}

  # Leaves, one a column
  set nodes {}
  set leaves {}
  foreach column $columns {
    lassign $column x iterms
    set index [llength $leaves]
    set leaf [place_tree_buffer ${name}_leaf_$index $leaf_master $x [lindex $row_y $row_base]]
    set net [buffer_output_net $leaf]
    foreach iterm $iterms {
      move_to_net $iterm $net
    }
    lappend leaves $leaf
    lappend nodes [list $x $leaf]
    lappend cells $leaf
  }

  # Levels up to the root, pairs of neighbours under one buffer between them
  set level 1
  while {[llength $nodes] > 1} {
    set parents {}
    set y [lindex $row_y [expr {$row_base + $level * $row_step}]]
    for {set index 0} {$index < [llength $nodes]} {incr index 2} {
      set group [lrange $nodes $index [expr {$index + 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
      set parent [place_tree_buffer ${name}_node_${level}_[expr {$index / 2}] $node_master $x $y]
      set net [buffer_output_net $parent]
      foreach node $group {
        [[lindex $node 1] findITerm A] connect $net
      }
      lappend parents [list $x $parent]
      lappend cells $parent
    }
    set nodes $parents
    incr level
  }
  lassign [lindex $nodes 0] root_x root

  # Trunk from the strip to the root, one buffer every trunk_step or less
  set y [lindex $row_y [expr {$row_base + $level * $row_step}]]
  set length [expr {$root_x - $start_x}]
  set segments [expr {max(1, int(ceil($length / double($trunk_step * $units))))}]
  set feed $source_net
  for {set index 0} {$index < $segments} {incr index} {
    set x [expr {round($start_x + $index * $length / double($segments))}]
    set trunk [place_tree_buffer ${name}_trunk_$index $trunk_master $x $y]
    [$trunk findITerm A] connect $feed
    set feed [buffer_output_net $trunk]
    lappend cells $trunk
  }
  [$root findITerm A] connect $feed

  # Extra leaf in the strip beside the first column, where the trunk leaves
  set extra ""
  if {[llength $extra_iterms] > 0} {
    set extra [place_tree_buffer ${name}_leaf_end $leaf_master $start_x [lindex $row_y $row_base]]
    set net [buffer_output_net $extra]
    foreach iterm $extra_iterms {
      move_to_net $iterm $net
    }
    [$extra findITerm A] connect [[[lindex $leaves 0] findITerm A] getNet]
    lappend cells $extra
  }

  # Give the tree's nets the routing rule
  if {$ndr ne ""} {
    foreach inst $cells {
      assign_ndr -ndr $ndr -net [[[$inst findITerm Y] getNet] getName]
    }
  }

  puts "array tree: $name has [llength $leaves] column leaves, [expr {$level - 1}] levels and $segments trunk buffers"
  return [dict create leaves $leaves extra $extra cells $cells]
}

# Read the tile's internal clock insertion from its timing view: the rise
# tables of min_clock_tree_path and max_clock_tree_path of its clock pin,
# taken at the given slew. Returns {min max} in the view's time unit.
proc tile_clock_insertion {lib_file pin_name slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {all template index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $template [split $index ,]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "array tree: $lib_file has no pin $pin_name"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $body -> template values]} {
      error "array tree: $lib_file gives no $kind for $pin_name"
    }
    lappend result [table_lookup [dict get $templates $template] [split $values ,] $slew]
  }
  return $result
}

proc table_lookup {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Mean late rise arrival and slew at a list of pins, by their full names
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mean_slew {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] slew_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find where a branch leaves the leaf net: walk up from one of its sinks
# through buffers and clock gates to the cell whose input is on that net
proc branch_head {leaf_net sink_pin} {
  set block [ord::get_db_block]
  lassign [split $sink_pin /] inst_name
  set inst [$block findInst $inst_name]
  set input [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$input getNet]
    if {$net eq $leaf_net} {
      return $inst
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
  }
  error "array tree: $sink_pin is not behind [$leaf_net getName]"
}

# Delay a branch that leaves the leaf net so that the mean arrival at its
# sinks meets the target. Delay buffers named after the branch are added in
# front of its head or taken out, and at most one smaller trim buffer, in
# the mix that leaves the smallest gap. Without a buffer to measure, one is
# put in first; a trim buffer that is not there yet is taken at trim_ratio
# of a delay buffer. The arrival and the buffers' delays may be given as
# measured beforehand, where the router's edit session has left the wires
# unknown. Returns the branch's delay and trim buffers.
proc balance_clock_branch {name leaf_net sinks target master trim_master trim_ratio {measured ""}} {
  set block [ord::get_db_block]
  set head [branch_head $leaf_net [lindex $sinks 0]]
  set location [lmap value [$head getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  lassign [branch_buffers $name $head] delays trims
  if {$measured eq ""} {
    if {[llength $delays] == 0 && [mean_arrival $sinks] < $target} {
      set head [insert_delay $name delay $head $master $location]
      set delays [list $head]
      estimate_parasitics -placement
    }
    set measured [measure_clock_branch $name $leaf_net $sinks $trim_ratio]
  }
  lassign $measured arrival step trim_step
  if {[llength $delays] == 0} {
    puts [format "array tree: %s has no delay and arrives at %.1f ps, target %.1f ps" $name $arrival $target]
    return $trims
  }

  # Choose the numbers of delay and trim buffers that come nearest the target
  set gap [expr {$target - $arrival}]
  set best {}
  for {set count [expr {-[llength $delays]}]} {$count <= max(0, int(ceil($gap / $step)) + 1)} {incr count} {
    foreach trim_count {0 1} {
      set left [expr {abs($gap - $count * $step - ($trim_count - [llength $trims]) * $trim_step)}]
      if {$best eq "" || $left < [lindex $best 0]} {
        set best [list $left $count $trim_count]
      }
    }
  }
  lassign $best left count trim_count
  for {set index 0} {$index < $count} {incr index} {
    set head [insert_delay $name delay $head $master $location]
    set delays [linsert $delays 0 $head]
  }
  for {set index 0} {$index > $count} {incr index -1} {
    set head [take_out_head $head [lindex $delays 0]]
    set delays [lrange $delays 1 end]
  }
  while {[llength $trims] > $trim_count} {
    set head [take_out_head $head [lindex $trims 0]]
    set trims [lrange $trims 1 end]
  }
  if {[llength $trims] < $trim_count} {
    set head [insert_delay $name trim $head $trim_master $location]
    lappend trims $head
  }
  puts [format "array tree: %s at %.1f ps against a target of %.1f ps, %+d delays of %.1f ps and %d trims of %.1f ps, %.1f ps left" \
    $name $arrival $target $count $step [llength $trims] $trim_step $left]
  return [concat $delays $trims]
}

# Delay and trim buffers of a branch, from its head down
proc branch_buffers {name head} {
  set delays {}
  set trims {}
  set inst $head
  while {[regexp "^${name}_(delay|trim)" [$inst getName] -> kind]} {
    if {$kind eq "delay"} {
      lappend delays $inst
    } else {
      lappend trims $inst
    }
    set inst [[lindex [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0] getInst]
  }
  return [list $delays $trims]
}

# Mean arrival at a branch's sinks, the mean delay of its delay buffers and
# that of its trim buffer, or trim_ratio of the former without one
proc measure_clock_branch {name leaf_net sinks trim_ratio} {
  set head [branch_head $leaf_net [lindex $sinks 0]]
  lassign [branch_buffers $name $head] delays trims
  set step 0.0
  if {[llength $delays] > 0} {
    set step [expr {[tcl::mathop::+ {*}[lmap delay $delays {cell_delay $delay}]] / [llength $delays]}]
  }
  set trim_step [expr {[llength $trims] > 0 ? [cell_delay [lindex $trims 0]] : $step * $trim_ratio}]
  return [list [mean_arrival $sinks] $step $trim_step]
}

# Delay of one buffer of a clock branch, late and rising
proc cell_delay {inst} {
  return [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] -
    [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}

# Take a buffer out of the branch and give the branch's new head
proc take_out_head {head buffer} {
  if {$head eq $buffer} {
    set head [[lindex [lsearch -all -inline -not -exact [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]] 0] getInst]
  }
  take_out_buffer $buffer
  return $head
}

proc insert_delay {name kind head master location} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [$head getName]/[expr {[$head findITerm A] ne "NULL" ? "A" : "CLK"}]] \
    -location $location -buffer_name ${name}_$kind -net_name ${name}_${kind}_net]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  return [[ord::get_db_block] findInst $buffer_name]
}

# Take a buffer out, its loads back on its input net
proc take_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      move_to_net $iterm $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Target for the flops at the top that face the tiles' flops: the mean late
# arrival at the tiles' clock pins plus the tile's mean internal insertion,
# read from its view at the mean slew at those pins and given the late
# derate that the arrivals at the top carry
proc array_flop_target {tile_pins tile_view late_derate} {
  set arrival [mean_arrival $tile_pins]
  set slew [mean_slew $tile_pins]
  lassign [tile_clock_insertion $tile_view clk $slew] inside_min inside_max
  set target [expr {$arrival + $late_derate * ($inside_min + $inside_max) / 2.0}]
  puts [format "array tree: tile clock pins at %.1f ps with %.1f ps slew, inside the tile %.1f to %.1f ps, flop target %.1f ps" \
    $arrival $slew $inside_min $inside_max $target]
  return $target
}

# Clock pins of the strip's flops on the given clock port, the chain ends
# left out
proc strip_clock_pins {clock_port chain_end_pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]] &&
        ![string match $chain_end_pattern [string map [list "\\" ""] [$inst getName]]] &&
        [flop_clock_port $inst] eq $clock_port} {
      lappend pins [iterm_pin_name $clock_pin]
    }
  }
  return $pins
}

# Tiles' clock pins
proc tile_clock_pins {tile_master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend pins "[$inst getName]/clk"
    }
  }
  return $pins
}
