# Flat timing of the tile array

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner_tag [dict get {slow ss fast ff} $corner]
set figures_path $::env(FLAT_FIGURES)
set report_path $::env(FLAT_REPORT)
source [file join $repo_dir flow settings rne_top.tcl]

file mkdir [file dirname $figures_path]
set figures [open $figures_path w]
set report [open $report_path w]
set failures 0

proc say {message} {
  puts "flat: $message"
  puts $::report $message
}

# Write one judged figure, as key, verdict and text
proc figure {key passed text} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts "flat: $verdict $key  $text"
  puts $::report "$verdict $key  $text"
  puts $::figures "$key\t$verdict\t$text"
}

proc finish {} {
  close $::figures
  close $::report
  if {$::failures > 0} {
    puts "flat: $::corner $::mode FAILED ($::failures)"
    exit 1
  }
  puts "flat: $::corner $::mode passed"
  exit 0
}

# Inputs, each of which must exist
say "$corner corner, $mode mode"
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file readable $path]} {
    figure flat_timing_inputs 0 "cannot read $name ($path)"
  } else {
    say "input $name $path"
  }
}
if {![file readable $::env(FLAT_TOP_NETLIST)] || ![file readable $::env(FLAT_TILE_NETLIST)]} {
  finish
}

# Read the corner's libraries alone, so that each view keeps its own corner
set tag [dict get {slow SS fast FF} $corner]
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners $corner
foreach flavor $settings(vt_flavors) {
  foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib$suffix]
  }
}
foreach memory $settings(memory_masters) {
  read_liberty [file join $lib_dir $memory.lib]
}

# Link the top with every tile as its own netlist
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rne_top

# Read the mode's constraints against the built tree, so that the port
# budgets stand against the mean clock arrival at every register of the
# assembled block, tiles included
set ::clock_tree_built 1
read_sdc [file join $repo_dir constraints rne_top_$mode.sdc]
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Find the tiles and the chain ends by name
set tiles [dict create]
set tile_cells [dict create]
foreach cell [get_cells -hierarchical *u_tile] {
  if {[regexp {^g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]\.u_tile$} [get_full_name $cell] -> row column]} {
    dict set tiles $row $column [get_full_name $cell]
    dict set tile_cells $row $column $cell
  }
}
if {[dict size $tiles] == 0} {
  figure flat_timing_inputs 0 "no tile instances in $::env(FLAT_TOP_NETLIST)"
  finish
}
set rows [lsort -integer [dict keys $tiles]]
set columns [lsort -integer [dict keys [dict get $tiles [lindex $rows 0]]]]
set last_column [lindex $columns end]
say "[llength $rows] rows of [llength $columns] tiles"

# Read each tile's parasitics under its instance, then the top's
if {[file readable $::env(FLAT_TILE_SPEF)]} {
  dict for {row by_column} $tiles {
    dict for {column tile} $by_column {
      read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
  }
}
if {[file readable $::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
}
say "parasitics read"

# Name the block that holds a pin: a tile, a row's chain end, or the top
proc block_of {name} {
  dict for {row by_column} $::tiles {
    dict for {column tile} $by_column {
      if {[string first "$tile/" $name] == 0} {
        return "g_row\[$row\].g_column\[$column\]"
      }
    }
    if {[string first "g_row\[$row\].u_chain_end." $name] == 0} {
      return "g_row\[$row\].u_chain_end"
    }
  }
  return top
}

proc tile_block {row column} {
  if {$column < 0} {
    return "g_row\[$row\].u_chain_end"
  }
  return "g_row\[$row\].g_column\[$column\]"
}

proc tile_pins {row column pattern} {
  set found {}
  foreach pin [get_pins -of_objects [dict get $::tile_cells $row $column]] {
    if {[string match $pattern [get_property $pin name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Find the worst path to each endpoint through the pins, read from the
# timer's JSON report. Path objects are not used, because the session runs
# out of their handles after about a thousand.
proc timed_paths {pins delay} {
  with_output_to_variable text [list report_checks -through $pins -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -format json]
  set paths {}
  set path {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*"(startpoint|endpoint)": "(.*)",?$} $line -> key value]} {
      dict set path $key $value
    } elseif {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
      dict set path $section {}
    } elseif {$section ne "" && [regexp {^\s*"pin": "(.*)",?$} $line -> pin]} {
      dict lappend path $section [list $pin ""]
    } elseif {$section ne "" && [regexp {^\s*"arrival": ([-+0-9.eE]+),?$} $line -> arrival]} {
      set points [dict get $path $section]
      lset points end 1 [expr {$arrival * 1e12}]
      dict set path $section $points
    } elseif {[regexp {^\s*\],?$} $line]} {
      set section ""
    } elseif {[regexp {^\s*"slack": ([-+0-9.eE]+),?$} $line -> slack]} {
      dict set path slack [expr {$slack * 1e12}]
      foreach key {startpoint endpoint source_clock_path source_path target_clock_path} {
        if {![dict exists $path $key] || [llength [dict get $path $key]] == 0} {
          error "flat: a path of the timer's report has no $key"
        }
      }
      lappend paths $path
      set path {}
    }
  }
  if {[string trim $text] ne "" && [llength $paths] == 0 && ![regexp {"checks": \[\s*\]} $text]} {
    error "flat: no path read from a report of [string length $text] characters"
  }
  return $paths
}

# Hops of the mode: kind, tile pins passed, source block and target block.
# Scan hops exist in shift alone, because the functional mode holds scan_en
# at 0.
set hops {}
foreach row $rows {
  foreach column $columns {
    set west [expr {$column - 1}]
    lappend hops [list feed $row $column feed_in_* [tile_block $row $west] [tile_block $row $column]]
    lappend hops [list reset $row $column rst_n_in [tile_block $row $west] [tile_block $row $column]]
    lappend hops [list return $row $column res_out_* [tile_block $row $column] [tile_block $row $west]]
    if {$mode eq "shift"} {
      if {$column > 0} {
        lappend hops [list scan_east $row $column scan_in_e* [tile_block $row $west] [tile_block $row $column]]
      }
      set east [expr {$column == $last_column ? $column : $column + 1}]
      lappend hops [list scan_west $row $column scan_in_w* [tile_block $row $east] [tile_block $row $column]]
    }
  }
}

proc hop_label {source target} {
  regexp {^(g_row\[[0-9]+\])\.(.*)$} $source -> row source_part
  regexp {^g_row\[[0-9]+\]\.(.*)$} $target -> target_part
  if {$source_part eq $target_part} {
    return "$row.$source_part east -> west"
  }
  regsub {^g_column} $target_part "" target_part
  return "$row.$source_part -> $target_part"
}

# Each tile's share of a hop: from its port flip-flop's output to its last
# cell before the pin, and from its first cell after the pin to the input
# flip-flop. The net across the channel, with both tiles' wires on it, is
# the channel's share.
proc path_shares {path source target} {
  set points [dict get $path source_path]
  set first [lindex $points 0]
  set last_source $first
  set first_target ""
  foreach point $points {
    set block [block_of [lindex $point 0]]
    if {$block eq $source && $first_target eq ""} {
      set last_source $point
    } elseif {$block eq $target && $first_target eq ""} {
      set first_target $point
    }
  }
  if {$first_target eq ""} {
    return ""
  }
  set out_share [expr {[lindex $last_source 1] - [lindex $first 1]}]
  set channel [expr {[lindex $first_target 1] - [lindex $last_source 1]}]
  set in_share [expr {[lindex $points end 1] - [lindex $first_target 1]}]
  return [list $out_share $channel $in_share [lindex $last_source 0] [lindex $first_target 0]]
}

# Skew seen by a hop: capture clock arrival less launch clock arrival
proc path_skew {path} {
  return [expr {[lindex [dict get $path target_clock_path] end 1] - [lindex [dict get $path source_clock_path] end 1]}]
}

# Time every hop, setup at the slow corner and hold at both
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set worst [dict create]
set shares {}
say [format "%-10s %-36s %-5s %9s %8s %6s  %s" kind hop check "slack ps" "skew ps" paths "worst path"]
foreach hop $hops {
  lassign $hop kind row column pattern source target
  set label [hop_label $source $target]
  set pins [tile_pins $row $column $pattern]
  if {[llength $pins] == 0} {
    figure flat_timing_inputs 0 "no $pattern pins on [dict get $tiles $row $column]"
    continue
  }
  foreach check $checks {
    set check_name [dict get {max setup min hold} $check]
    set paths [timed_paths $pins $check]
    set worst_path ""
    set strays 0
    foreach path $paths {
      if {[block_of [dict get $path startpoint]] ne $source || [block_of [dict get $path endpoint]] ne $target} {
        incr strays
        continue
      }
      if {$worst_path eq "" || [dict get $path slack] < [dict get $worst_path slack]} {
        set worst_path $path
      }
      if {$check eq "max" && $mode eq "func"} {
        set found [path_shares $path $source $target]
        if {$found ne ""} {
          lappend shares [concat [list $source $target] $found]
        }
      }
    }
    if {$strays > 0} {
      figure flat_timing_${check_name}_${corner_tag}_$mode 0 "$strays paths through $label $kind pins do not run from $source to $target"
    }
    if {$worst_path eq ""} {
      figure flat_timing_${check_name}_${corner_tag}_$mode 0 "no timed $check_name path on hop $label ($kind)"
      continue
    }
    set slack [dict get $worst_path slack]
    say [format "%-10s %-36s %-5s %9.1f %8.1f %6d  %s -> %s" $kind $label $check_name $slack [path_skew $worst_path] \
      [llength $paths] [dict get $worst_path startpoint] [dict get $worst_path endpoint]]
    if {![dict exists $worst $check_name] || $slack < [lindex [dict get $worst $check_name] 0]} {
      dict set worst $check_name [list $slack $label $kind [dict get $worst_path startpoint] [dict get $worst_path endpoint]]
    }
  }
}

# Judge the worst hop of each check, with its path in the report
foreach check_name [dict keys $worst] {
  lassign [dict get $worst $check_name] slack label kind startpoint endpoint
  figure flat_timing_${check_name}_${corner_tag}_$mode [expr {$slack >= 0}] \
    [format "%+.1f ps on hop %s (%s)" $slack $label $kind]
  with_output_to_variable text [list report_checks -to [get_pins $endpoint] -path_delay [dict get {setup max hold min} $check_name] \
    -format full_clock_expanded -digits 1]
  puts $report $text
}
foreach check_name [lmap check $checks {dict get {max setup min hold} $check}] {
  if {![dict exists $worst $check_name]} {
    figure flat_timing_${check_name}_${corner_tag}_$mode 0 "no hop was timed"
  }
}

# Tile shares of the hop budget, from the setup paths of the functional mode
if {$corner eq "slow" && $mode eq "func"} {
  set share_limit [expr {0.35 * $period}]
  set per_tile [dict create]
  set channel_worst 0.0
  foreach entry $shares {
    lassign $entry source target out_share channel in_share out_pin in_pin
    set channel_worst [expr {max($channel_worst, $channel)}]
    foreach {block side share} [list $source output $out_share $target input $in_share] {
      set key [list $block $side]
      if {![dict exists $per_tile $key] || $share > [lindex [dict get $per_tile $key] 0]} {
        dict set per_tile $key [list $share $out_pin $in_pin]
      }
    }
  }
  say [format "%-28s %-7s %9s  %s" block side "share ps" "cell at the pin"]
  set worst_share ""
  foreach key [lsort [dict keys $per_tile]] {
    lassign $key block side
    lassign [dict get $per_tile $key] share out_pin in_pin
    set pin [expr {$side eq "output" ? $out_pin : $in_pin}]
    say [format "%-28s %-7s %9.1f  %s" $block $side $share $pin]
    if {[string match *u_chain_end $block]} {
      continue
    }
    if {$worst_share eq "" || $share > [lindex $worst_share 0]} {
      set worst_share [list $share $block $side $pin]
    }
  }
  if {$worst_share eq ""} {
    figure flat_tile_port_share 0 "no hop path gave a tile share"
  } else {
    lassign $worst_share share block side pin
    figure flat_tile_port_share [expr {$share <= $share_limit}] \
      [format "%.1f ps (%.1f%% of %.0f ps) on the %s side of %s at %s, limit %.1f ps" \
        $share [expr {100.0 * $share / $period}] $period $side $block $pin $share_limit]
  }
  say [format "longest channel net %.1f ps" $channel_worst]
}

# Clock arrival at the tiles and their registers, in the functional mode
if {$mode eq "func"} {
  set leaf_limit 40.0
  set array_limit 100.0
  set sinks [dict create]
  set unclocked [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set block [block_of [get_full_name $pin]]
    if {$block eq "top"} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e30 || abs($early) > 1e30} {
      dict incr unclocked $block
      puts $report "no clock arrival at [get_full_name $pin]"
      continue
    }
    dict lappend sinks $block [list $early $late $pin]
  }

  # Leaves of the array tree: the cells that drive the tiles' clock pins,
  # and on the chain ends' clock path the cell at the same depth from the
  # clock port, since the chain ends hang from the tree beside column 0
  proc driver_of {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        return $pin
      }
    }
    return [lindex [get_ports -quiet -of_objects $net] 0]
  }
  proc clock_path {pin} {
    set path {}
    set driver [driver_of [get_property $pin net]]
    while {$driver ne "" && [llength $path] < 100} {
      set path [linsert $path 0 $driver]
      if {[get_property $driver is_port]} {
        break
      }
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set input [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
      foreach candidate $inputs {
        if {[get_property $candidate name] eq "CLK"} {
          set input $candidate
        }
      }
      if {$input eq ""} {
        break
      }
      set driver [driver_of [get_property $input net]]
    }
    return $path
  }
  set leaves [dict create]
  set leaf_of [dict create]
  set path_of [dict create]
  set leaf_depth 0
  foreach block [lsort [dict keys $sinks]] {
    if {[regexp {^g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]$} $block -> row column]} {
      set path [clock_path [tile_pins $row $column clk]]
      set leaf_depth [expr {max($leaf_depth, [llength $path])}]
      dict set leaf_of $block [lindex $path end]
      dict set path_of $block $path
    }
  }
  foreach block [lsort [dict keys $sinks]] {
    if {![dict exists $leaf_of $block]} {
      set path [clock_path [lindex [dict get $sinks $block] 0 2]]
      dict set leaf_of $block [lindex $path [expr {min($leaf_depth, [llength $path]) - 1}]]
      dict set path_of $block $path
    }
  }

  say [format "%-28s %9s %9s %9s %9s %9s %9s  %s" block "pin min" "pin max" "reg min" "reg max" insertion unclocked leaf]
  foreach block [lsort [dict keys $sinks]] {
    set arrivals [dict get $sinks $block]
    set early_values [lmap entry $arrivals {lindex $entry 0}]
    set late_values [lmap entry $arrivals {lindex $entry 1}]
    set register_early [tcl::mathfunc::min {*}$early_values]
    set register_late [tcl::mathfunc::max {*}$late_values]
    if {[regexp {^g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]$} $block -> row column]} {
      set clock_pin [tile_pins $row $column clk]
      set pin_early [format %.1f [get_property $clock_pin arrival_min_rise]]
      set pin_late [format %.1f [get_property $clock_pin arrival_max_rise]]
      set insertion [format %.1f [expr {$register_late - $pin_late}]]
    } else {
      set pin_early -
      set pin_late -
      set insertion -
    }
    set leaf [dict get $leaf_of $block]
    if {$leaf eq ""} {
      figure flat_clock_inputs 0 "no driver of the clock of $block"
      continue
    }
    set leaf_name [get_full_name $leaf]
    dict set leaves $leaf_name [list [get_property $leaf arrival_min_rise] [get_property $leaf arrival_max_rise]]
    set off [expr {[dict exists $unclocked $block] ? [dict get $unclocked $block] : 0}]
    say [format "%-28s %9s %9s %9.1f %9.1f %9s %9d  %s (%.1f to %.1f)" $block $pin_early $pin_late \
      $register_early $register_late $insertion $off $leaf_name {*}[dict get $leaves $leaf_name]]
  }

  # Skew with derates between two branches: the late delay from where they
  # part to one against the early delay to the other, so that the common
  # path counts once
  proc arrival_at {pin kind} {
    if {[catch {get_property $pin arrival_${kind}_rise} value] || ![string is double -strict $value]} {
      return 0.0
    }
    return $value
  }
  proc parting {first second} {
    set common ""
    foreach a $first b $second {
      if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
        break
      }
      set common $a
    }
    return $common
  }
  proc worst_skew {branches} {
    set worst [list -1e30 "" ""]
    dict for {name_a a} $branches {
      lassign $a path_a early_a late_a
      dict for {name_b b} $branches {
        lassign $b path_b early_b late_b
        if {$name_a eq $name_b} {
          continue
        }
        set common [parting $path_a $path_b]
        set skew [expr {$late_a - $early_b}]
        if {$common ne ""} {
          set skew [expr {$skew - [arrival_at $common max] + [arrival_at $common min]}]
        }
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew $name_a $name_b [expr {$common eq "" ? "-" : [get_full_name $common]}]]
        }
      }
    }
    return $worst
  }

  # Judge the leaves, each a branch ending at its own output
  set leaf_branches [dict create]
  dict for {block leaf} $leaf_of {
    set name [get_full_name $leaf]
    if {![dict exists $leaf_branches $name]} {
      set path [dict get $path_of $block]
      set path [lrange $path 0 [lsearch -exact [lmap pin $path {get_full_name $pin}] $name]]
      dict set leaf_branches $name [list $path [arrival_at $leaf min] [arrival_at $leaf max]]
    }
  }
  if {[dict size $leaf_branches] < 2} {
    figure flat_clock_skew_leaves_$corner_tag 0 "no array tree: [dict keys $leaf_branches] clocks every tile and chain end"
  } else {
    lassign [worst_skew $leaf_branches] skew late early common
    figure flat_clock_skew_leaves_$corner_tag [expr {$skew <= $leaf_limit}] \
      [format "%.1f ps with derates over %d leaves of the array tree (%s late against %s early, parting after %s), limit %.0f ps" \
        $skew [dict size $leaf_branches] $late $early $common $leaf_limit]
  }

  # Judge the registers of the array by block, each block a branch from its
  # clock pin or, for a chain end, from its first flop's clock path
  set block_branches [dict create]
  set register_count 0
  dict for {block arrivals} $sinks {
    set early [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
    set late [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    dict set block_branches $block [list [dict get $path_of $block] $early $late]
    incr register_count [llength $arrivals]
  }
  if {[dict size $block_branches] < 2} {
    figure flat_clock_skew_array_$corner_tag 0 "fewer than two clocked blocks in the array"
  } else {
    set tile_branches [dict filter $block_branches script {block branch} {expr {![string match *u_chain_end $block]}}]
    lassign [worst_skew $tile_branches] tile_skew tile_late tile_early
    set spreads {}
    foreach index {1 2} {
      set values [lmap branch [dict values $tile_branches] {lindex $branch $index}]
      lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    say [format "between tiles alone %.1f ps with derates (%s late against %s early); spread of the tiles' extremes %.1f ps early, %.1f ps late" \
      $tile_skew $tile_late $tile_early {*}$spreads]
    lassign [worst_skew $block_branches] skew late early common
    set off [tcl::mathop::+ 0 {*}[dict values $unclocked]]
    figure flat_clock_skew_array_$corner_tag [expr {$skew <= $array_limit}] \
      [format "%.1f ps with derates over %d registers of the tiles and chain ends (%s late against %s early, parting after %s; %d on a clock held off by a constant left out), limit %.0f ps" \
        $skew $register_count $late $early $common $off $array_limit]
  }
}

# Every path of the assembled block, by class: inside a tile (from a tile's
# register to a register or clock gate of the same tile), the hops above,
# inside the top (the strip and the chain ends, SRAMs aside), from an input
# port or to an output port, and from or to an SRAM. A path with a port end
# and an SRAM end counts in both of those classes. Each class is judged by
# its worst path; the worst path of the whole mode must fall in a class.
proc path_list {arguments} {
  with_output_to_variable text [concat report_checks $arguments \
    [list -group_path_count 1 -endpoint_path_count 1 -format json]]
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^\s*"(startpoint|endpoint)": "(.*)",?$} $line -> key value]} {
      dict set path $key $value
    } elseif {[regexp {^\s*"slack": ([-+0-9.eE]+),?$} $line -> slack]} {
      if {![dict exists $path startpoint] || ![dict exists $path endpoint]} {
        error "flat: a path of the timer's report has no startpoint or endpoint"
      }
      dict set path slack [expr {$slack * 1e12}]
      lappend paths $path
      set path {}
    }
  }
  if {[string trim $text] ne "" && [llength $paths] == 0 && ![regexp {"checks": \[\s*\]} $text]} {
    error "flat: no path read from a report of [string length $text] characters"
  }
  return $paths
}

proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Sort the sequential cells by block: each tile, the top, and the SRAMs
set class_starts [dict create]
set class_ends [dict create]
set sram_cells {}
set sram_names [dict create]
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] $cell
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  dict set sequential [get_full_name $cell] $cell
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  dict set sequential [get_full_name $cell] $cell
}
dict for {name cell} $sequential {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    lappend sram_cells $cell
    dict set sram_names $name 1
    continue
  }
  set block [block_of $name]
  if {[string match *u_chain_end $block]} {
    set block top
  }
  dict lappend class_ends $block $cell
  if {![string match ICG* $master]} {
    dict lappend class_starts $block $cell
  }
}
set tile_blocks [lsort [lmap {block cells} $class_ends {expr {$block eq "top" ? [continue] : $block}}]]
say [format "classes: %d SRAMs, %d sequential cells in the top, %d tiles of %s" [llength $sram_cells] \
  [llength [dict get $class_ends top]] [llength $tile_blocks] \
  [join [lsort -unique [lmap block $tile_blocks {llength [dict get $class_ends $block]}]] " or "]]
if {[llength $sram_cells] == 0 || [llength $tile_blocks] == 0} {
  figure flat_classes_inputs 0 "no SRAM or no tile among the sequential cells"
}

# Classes of named units, from FLAT_UNIT_CLASSES as pairs of class name and
# instance pattern: the paths from or to their sequential cells, which
# still count in their block's class too
set unit_cells [dict create]
foreach {class pattern} [expr {[info exists ::env(FLAT_UNIT_CLASSES)] ? $::env(FLAT_UNIT_CLASSES) : ""}] {
  dict set unit_cells $class {}
  dict for {name cell} $sequential {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      dict lappend unit_cells $class $cell
    }
  }
  say "class $class: [llength [dict get $unit_cells $class]] sequential cells match $pattern"
  if {[llength [dict get $unit_cells $class]] == 0} {
    figure flat_classes_inputs 0 "no sequential cell matches $pattern for the $class class"
    dict unset unit_cells $class
  }
}

# The block of a path's end, for the check that every path has a class
proc end_class {name} {
  if {[string first / $name] < 0} {
    return port
  }
  if {[dict exists $::sram_names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
    return sram
  }
  return [block_of $name]
}

# The port or pin that a report names
proc point_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# Each level's hold margin, from its flow settings
proc flow_hold_margin {level} {
  set file [open [file join $::repo_dir flow settings $level.tcl]]
  set text [read $file]
  close $file
  if {![regexp {set settings\(hold_margin\) ([0-9.]+)} $text -> margin]} {
    error "flat: no hold margin in the $level flow settings"
  }
  return $margin
}

# Each level's hold alone, from its own sign-off report, by mode and corner
proc alone_hold {report_path} {
  set key "hold_slack_${::mode}_[string toupper $::corner_tag]_ns"
  if {$report_path eq "" || ![file readable $report_path]} {
    return ""
  }
  set file [open $report_path]
  set text [read $file]
  close $file
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> value]} {
    return ""
  }
  return [expr {$value * 1e3}]
}

set class_worst [dict create]
foreach check $checks {
  set check_name [dict get {max setup min hold} $check]
  set delay [list -path_delay $check]
  set found [dict create]

  # Inside each tile, one tile at a time
  set tile_paths {}
  foreach block $tile_blocks {
    foreach path [path_list [concat $delay [list -from [dict get $class_starts $block] -to [dict get $class_ends $block]]]] {
      lappend tile_paths $path
    }
  }
  dict set found tile $tile_paths

  # Inside the top
  dict set found top [path_list [concat $delay [list -from [dict get $class_starts top] -to [dict get $class_ends top]]]]

  # Ports: from every input, and to every output
  dict set found port [concat [path_list [concat $delay [list -from [all_inputs -no_clocks]]]] [path_list [concat $delay [list -to [all_outputs]]]]]

  # SRAMs: from their outputs, and to their inputs
  dict set found sram [concat [path_list [concat $delay [list -from $sram_cells]]] [path_list [concat $delay [list -to $sram_cells]]]]

  # The hops, as timed above
  if {[dict exists $worst $check_name]} {
    lassign [dict get $worst $check_name] slack label kind startpoint endpoint
    dict set found hop [list [dict create startpoint $startpoint endpoint $endpoint slack $slack]]
  } else {
    dict set found hop {}
  }

  # Each named unit: from its registers, and to its registers and gates
  dict for {class cells} $unit_cells {
    set starts [lmap cell $cells {expr {[string match ICG* [get_property $cell ref_name]] ? [continue] : $cell}}]
    dict set found $class [concat [path_list [concat $delay [list -from $starts]]] [path_list [concat $delay [list -to $cells]]]]
  }

  foreach class [concat {tile hop top port sram} [dict keys $unit_cells]] {
    set key flat_${class}_${check_name}_${corner_tag}_$mode
    set path [worst_path [dict get $found $class]]
    if {$path eq ""} {
      figure $key 0 "no timed $check_name path in the $class class"
      continue
    }
    set slack [dict get $path slack]
    dict set class_worst $check_name $class $slack
    figure $key [expr {$slack >= 0}] [format "%+.1f ps, %s -> %s" $slack [dict get $path startpoint] [dict get $path endpoint]]
    if {$class ne "hop"} {
      with_output_to_variable text [list report_checks -path_delay $check -from [point_object [dict get $path startpoint]] \
        -to [point_object [dict get $path endpoint]] -format full_clock_expanded -digits 1]
      puts $report "Worst $check_name path of the $class class"
      puts $report $text
    }
  }

  # The worst path of the mode, every group, must be one of the classes'
  set overall [worst_path [path_list $delay]]
  set key flat_every_path_${check_name}_${corner_tag}_$mode
  if {$overall eq ""} {
    figure $key 0 "no timed $check_name path in the mode"
  } else {
    set slack [dict get $overall slack]
    set least [tcl::mathfunc::min {*}[dict values [dict get $class_worst $check_name]]]
    set ends "[end_class [dict get $overall startpoint]] -> [end_class [dict get $overall endpoint]]"
    figure $key [expr {$slack >= 0 && abs($slack - $least) < 0.05}] \
      [format "%+.1f ps, worst of the mode (%s, %s -> %s), against %+.1f ps, the worst class" \
        $slack $ends [dict get $overall startpoint] [dict get $overall endpoint] $least]
  }

  # Hold lost in assembly: each level alone, from its sign-off report,
  # against the same paths flat. The tile's paths are those inside it; the
  # top's are its own, its ports' and its SRAMs'.
  if {$check eq "min"} {
    set classes [dict get $class_worst hold]
    foreach {level report_name flat_classes} {tile FLAT_TILE_REPORT {tile} top FLAT_TOP_REPORT {top port sram}} {
      set key flat_hold_loss_${level}_${corner_tag}_$mode
      set report_path [expr {[info exists ::env($report_name)] ? $::env($report_name) : ""}]
      set alone [alone_hold $report_path]
      set flat_values [lmap class $flat_classes {expr {[dict exists $classes $class] ? [dict get $classes $class] : [continue]}}]
      if {$alone eq "" || [llength $flat_values] != [llength $flat_classes]} {
        figure $key 0 "no hold figure of the $level alone in '$report_path' or of its paths flat"
        continue
      }
      set flat [tcl::mathfunc::min {*}$flat_values]
      set loss [expr {$alone - $flat}]
      set margin [flow_hold_margin rne_$level]
      figure $key [expr {$loss <= $margin}] \
        [format "%+.1f ps alone, %+.1f ps flat, %.1f ps lost against the flow's hold margin of %.1f ps" $alone $flat $loss $margin]
    }
  }
}

finish
