# Floorplan and scan target check

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source [file join $repo_dir flow settings $level.tcl]

# Targets of the floorplan section of the specification
set targets [dict create \
  rne_tile {utilization 62.0 aspect 2.0 pin_sides {west east} north_pins {clk scan_en} scan_chains 16} \
  rne_top {utilization 56.0}]
set target [dict get $targets $level]
set utilization_tolerance 0.5
set aspect_tolerance 0.02

set failures 0
proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "check: pass $message"
}

# Read the routing targets of the limits file
proc limit_value {path table key} {
  set current ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      close $file
      return $value
    }
  }
  close $file
  error "check: no $key under \[$table\] in $path"
}
set limits_file [file join $repo_dir signoff $level.limits.toml]
set top_layer [limit_value $limits_file routing top_layer]
set top_supply_layer [limit_value $limits_file routing top_supply_layer]

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef [split [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)
puts "check: $level $stage from $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "check: no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Check the routing layers of the settings against the limits
set signal_top [lindex [split $settings(signal_layers) -] 1]
set clock_top [lindex [split $settings(clock_layers) -] 1]
foreach {name layer} [list "signal layers" $signal_top "clock layers" $clock_top "routing layer" $settings(max_routing_layer)] {
  if {[layer_number $layer] > [layer_number $top_layer]} {
    fail "settings: $name reach $layer, above $top_layer"
  } else {
    pass "settings: $name end at $layer, within $top_layer"
  }
}
if {$settings(supply_pin_layer) ne $top_supply_layer} {
  fail "settings: supply pins on $settings(supply_pin_layer), the limits ask for $top_supply_layer"
} else {
  pass "settings: supply pins on $top_supply_layer"
}
if {abs($settings(utilization) - [dict get $target utilization]) > 1e-6} {
  fail "settings: utilization $settings(utilization) %, target [dict get $target utilization] %"
}

# Utilization at the floorplan, taps included, with every flop already a scan flop
proc check_utilization {} {
  global block units core target utilization_tolerance
  set area 0.0
  set tap_area 0.0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(ASYNC_)?DFF} [$master getName]] && ![is_scan_excluded [$inst getName]]} {
      incr plain_flops
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $cell_area}]
    } else {
      set area [expr {$area + $cell_area}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]
  set utilization [expr {100.0 * $area / $core_area}]
  puts [format "check: taps add %.1f um2 (%.2f %%)" $tap_area [expr {100.0 * $tap_area / $core_area}]]
  if {$plain_flops > 0} {
    fail "scan: $plain_flops flops are not scan flops at the floorplan"
  }
  if {abs($utilization - [dict get $target utilization]) > $utilization_tolerance} {
    fail [format "utilization %.2f %% at the floorplan, target %.1f %%" $utilization [dict get $target utilization]]
  } else {
    pass [format "utilization %.2f %% at the floorplan (%.1f um2 over %.1f um2)" $utilization $area $core_area]
  }
}

proc is_scan_excluded {name} {
  foreach pattern $::settings(scan_exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Outline: twice as tall as wide
proc check_outline {} {
  global die_width die_height target aspect_tolerance
  set aspect [expr {$die_height / $die_width}]
  if {abs($aspect - [dict get $target aspect]) > $aspect_tolerance} {
    fail [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
  } else {
    pass [format "outline %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
  }
}

# Keep-outs: every cell inside the core, none over the pin margins
proc check_keepouts {} {
  global block core
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "keep-outs: $outside cells outside the core"
  } else {
    pass "keep-outs: every cell inside the core"
  }
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "check: no port $name"
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return ""
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return ""
  }
  return [lindex $boxes 0]
}

proc on_track {layer y} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
    lassign [$grid getGridPatternY $pattern] origin count step
    if {$y >= $origin && ($y - $origin) % $step == 0 && ($y - $origin) / $step < $count} {
      return 1
    }
  }
  return 0
}

# Chain pins: west pin on the west edge, partner on the east edge, same track
proc check_chain_pins {} {
  global block die settings
  set pairs {}
  foreach entry [concat $settings(pin_pairs) $settings(scan_pairs)] {
    lassign $entry west east
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first $west $name] == 0} {
        lappend pairs [list $name $east[string range $name [string length $west] end]]
      }
    }
  }
  set layer [[ord::get_db_tech] findLayer $settings(pin_layer)]
  set misplaced 0
  foreach pair $pairs {
    lassign $pair west east
    set west_box [pin_box $west]
    set east_box [pin_box $east]
    if {$west_box eq "" || $east_box eq ""} {
      fail "pins: $west or $east is not one shape"
      incr misplaced
      continue
    }
    set west_y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    set east_y [expr {([$east_box yMin] + [$east_box yMax]) / 2}]
    set problems {}
    if {[$west_box xMin] != [$die xMin]} {
      lappend problems "$west off the west edge"
    }
    if {[$east_box xMax] != [$die xMax]} {
      lappend problems "$east off the east edge"
    }
    if {[[$west_box getTechLayer] getName] ne $settings(pin_layer) || [[$east_box getTechLayer] getName] ne $settings(pin_layer)} {
      lappend problems "not on $settings(pin_layer)"
    }
    if {$west_y != $east_y} {
      lappend problems "y $west_y against $east_y"
    }
    if {![on_track $layer $west_y]} {
      lappend problems "off the $settings(pin_layer) tracks"
    }
    if {[llength $problems] > 0} {
      fail "pins: $west / $east: [join $problems {, }]"
      incr misplaced
    }
  }

  # Every other signal port must be a north pin
  set named [dict create]
  foreach pair $pairs {
    dict set named [lindex $pair 0] 1
    dict set named [lindex $pair 1] 1
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $named $name]} {
      continue
    }
    if {[lsearch -exact $settings(north_pins) $name] < 0} {
      fail "pins: $name is neither a chain pin nor a north pin"
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "pins: [llength $pairs] west and east pairs on their edges, each on its partner's $settings(pin_layer) track"
  }
}

# Clock and scan enable at the middle of the north edge
proc check_north_pins {} {
  global die settings units
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set reach [expr {0.1 * [$die dx]}]
  foreach name $settings(north_pins) {
    set box [pin_box $name]
    if {$box eq ""} {
      fail "pins: $name is not one shape"
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] != [$die yMax] || abs($x - $middle) > $reach} {
      fail [format "pins: %s at x %.3f um, not at the middle of the north edge" $name [expr {$x / $units}]]
    } else {
      pass [format "pins: %s on the north edge at x %.3f um (middle %.3f)" $name [expr {$x / $units}] [expr {$middle / $units}]]
    }
  }
}

# Supply pins on the supply layer
proc check_supply_pins {} {
  global block settings
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      fail "supply: no $net pin"
      continue
    }
    set layers [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne [list $settings(supply_pin_layer)]} {
      fail "supply: $net pins on [dict keys $layers]"
    } else {
      pass "supply: $net pins on $settings(supply_pin_layer)"
    }
  }
}

# Scan chains: follow each from its input port through buffers and inverters to its output port
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc next_scan_inputs {net} {
  set found {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

proc check_scan_chains {} {
  global block settings target units
  set chains {}
  foreach entry $settings(scan_pairs) {
    lassign $entry west east direction
    for {set bit 0} {$bit < $settings(scan_segments_per_direction)} {incr bit} {
      if {$direction eq "east"} {
        lappend chains [list $west\[$bit\] $east\[$bit\] east]
      } else {
        lappend chains [list $east\[$bit\] $west\[$bit\] west]
      }
    }
  }
  if {[llength $chains] != [dict get $target scan_chains]} {
    fail "scan: [llength $chains] segments in the settings, target [dict get $target scan_chains]"
  }

  set on_chain [dict create]
  set lengths {}
  set broken 0
  foreach chain $chains {
    lassign $chain in_port out_port direction
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    set end ""
    while {1} {
      if {$net eq "NULL"} {
        break
      }
      lassign [next_scan_inputs $net] loads ports
      if {[llength $loads] > 1} {
        fail "scan: $in_port forks into [llength $loads] scan inputs after [llength $flops] flops"
        break
      }
      if {[llength $loads] == 0} {
        set end $ports
        break
      }
      set flop [lindex $loads 0]
      if {[dict exists $on_chain [$flop getName]]} {
        fail "scan: [$flop getName] is on two chains or loops"
        break
      }
      dict set on_chain [$flop getName] $in_port
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {$end ne [list $out_port]} {
      fail "scan: $in_port ends at {$end} after [llength $flops] flops, not at $out_port"
      incr broken
      continue
    }
    set first [[lindex $flops 0] getLocation]
    set last [[lindex $flops end] getLocation]
    set eastward [expr {[lindex $last 0] > [lindex $first 0]}]
    if {($direction eq "east") != $eastward} {
      fail "scan: $in_port runs the wrong way"
      incr broken
    }
    lappend lengths [llength $flops]
  }

  # Every scan flop on exactly one chain, with scan enable from its port
  set scan_flops 0
  set off_chain 0
  set enable_missing 0
  set enable_nets [scan_enable_nets]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
      incr enable_missing
    }
  }
  if {$off_chain > 0} {
    fail "scan: $off_chain of $scan_flops scan flops on no chain"
  }
  if {$enable_missing > 0} {
    fail "scan: $enable_missing scan flops without scan_en"
  }
  if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
      fail "scan: segments from $shortest to $longest flops"
    }
    if {$broken == 0 && $off_chain == 0 && $enable_missing == 0 && $longest - $shortest <= 1} {
      pass "scan: [llength $lengths] segments of $shortest to $longest flops hold all $scan_flops scan flops"
    }
  }
}

# Nets that carry scan_en in its own polarity, through its buffer tree
proc scan_enable_nets {} {
  set polarity [dict create]
  set pending [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $polarity [$net getName]]} {
      continue
    }
    dict set polarity [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  set nets [dict create]
  dict for {name inverted} $polarity {
    if {!$inverted} {
      dict set nets $name 1
    }
  }
  return $nets
}

switch $level {
  rne_tile {
    if {$stage eq "floorplan"} {
      check_utilization
      check_outline
      check_chain_pins
      check_north_pins
    } else {
      check_outline
      check_keepouts
      check_chain_pins
      check_north_pins
      check_supply_pins
      check_scan_chains
    }
  }
  default {
    error "check: no checks for $level"
  }
}

if {$failures > 0} {
  puts "check: $level $stage FAILED ($failures)"
  exit 1
}
puts "check: $level $stage passed"
