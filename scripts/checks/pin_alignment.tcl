# Chain pin alignment across the channels

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set ::level rne_tile
source [file join $repo_dir flow settings rne_tile.tcl]
array set tile_settings [array get settings]
source [file join $repo_dir flow settings rne_top.tcl]

set figures_path $::env(PINS_FIGURES)
set report_path $::env(PINS_REPORT)
file mkdir [file dirname $figures_path]
set figures [open $figures_path w]
set report [open $report_path w]

proc figure {passed text} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "pins: $verdict pin_alignment  $text"
  puts $::report "$verdict pin_alignment  $text"
  puts $::figures "pin_alignment\t$verdict\t$text"
}

proc stop {text} {
  figure 0 $text
  close $::figures
  close $::report
  exit 1
}

# Read the kit, the SRAMs and the tile's abstract, then the top's layout
foreach name {PINS_TOP_DEF PINS_TILE_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {}}])"
  }
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach memory $settings(memory_masters) {
  read_lef [file join $platform_dir lef $memory.lef]
}
read_lef $::env(PINS_TILE_LEF)
read_def $::env(PINS_TOP_DEF)
puts "pins: tiles of $::env(PINS_TILE_LEF) in $::env(PINS_TOP_DEF)"

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Tiles by row and column, from their instance names
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(tile_master)} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_row\[([0-9]+)\]\.g_column\[([0-9]+)\]\.u_tile$} $name -> row column]} {
    stop "tile instance $name is not named by row and column"
  }
  dict set tiles $row $column $inst
}
if {[dict size $tiles] == 0} {
  stop "no instance of $settings(tile_master)"
}

# Pairs of an east pin and the west pin of the next tile: a west name and
# its east partner share their bit, as the tile's settings list them
proc partners {inst} {
  set pairs {}
  foreach entry [concat $::tile_settings(pin_pairs) $::tile_settings(scan_pairs)] {
    lassign $entry west east
    foreach mterm [[$inst getMaster] getMTerms] {
      set name [$mterm getName]
      if {[string first $east $name] == 0} {
        lappend pairs [list $name $west[string range $name [string length $east] end]]
      }
    }
  }
  return $pairs
}

proc pin_box {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getBBox]
}

# Check every pair across every channel between columns
puts $report [format "%-26s %-22s %-22s %10s %10s %9s  %s" channel "east pin" "west pin" "y um" "west y um" "gap um" verdict]
set pair_count 0
set misaligned 0
set gaps {}
set worst_offset 0.0
dict for {row by_column} $tiles {
  set columns [lsort -integer [dict keys $by_column]]
  foreach column [lrange $columns 0 end-1] {
    set east_tile [dict get $by_column $column]
    set next [expr {$column + 1}]
    if {![dict exists $by_column $next]} {
      stop "row $row has no column $next"
    }
    set west_tile [dict get $by_column $next]
    set channel "g_row\[$row\] \[$column\] -> \[$next\]"
    set pairs [partners $east_tile]
    if {[llength $pairs] == 0} {
      stop "no chain pins on $settings(tile_master)"
    }
    foreach pair $pairs {
      lassign $pair east_pin west_pin
      incr pair_count
      set east_box [pin_box $east_tile $east_pin]
      set west_box [pin_box $west_tile $west_pin]
      if {$east_box eq "" || $west_box eq ""} {
        stop "no pin $east_pin or $west_pin on the tiles of $channel"
      }
      set east_y [expr {([$east_box yMin] + [$east_box yMax]) / 2.0 / $units}]
      set west_y [expr {([$west_box yMin] + [$west_box yMax]) / 2.0 / $units}]
      set gap [expr {([$west_box xMin] - [$east_box xMax]) / $units}]
      set problems {}
      if {[$east_box xMax] != [[$east_tile getBBox] xMax]} {
        lappend problems "east pin off the east edge"
      }
      if {[$west_box xMin] != [[$west_tile getBBox] xMin]} {
        lappend problems "west pin off the west edge"
      }
      if {$gap <= 0} {
        lappend problems "pins do not face each other"
      }
      if {[$east_box yMin] != [$west_box yMin] || [$east_box yMax] != [$west_box yMax]} {
        lappend problems [format "off by %.3f um" [expr {$west_y - $east_y}]]
        set worst_offset [expr {max($worst_offset, abs($west_y - $east_y))}]
      }
      set east_net [[$east_tile findITerm $east_pin] getNet]
      set west_net [[$west_tile findITerm $west_pin] getNet]
      if {$east_net eq "NULL" || $east_net ne $west_net} {
        lappend problems "not on one net"
      }
      set verdict [expr {[llength $problems] == 0 ? "aligned" : [join $problems ", "]}]
      if {[llength $problems] > 0} {
        incr misaligned
        if {$misaligned <= 20} {
          puts "pins: $channel $east_pin / $west_pin: $verdict"
        }
      }
      lappend gaps $gap
      puts $report [format "%-26s %-22s %-22s %10.3f %10.3f %9.3f  %s" $channel $east_pin $west_pin $east_y $west_y $gap $verdict]
    }
    puts "pins: $channel [llength $pairs] pairs"
  }
}

set text [format "%d of %d chain pin pairs misaligned across %d channels, gaps %.3f to %.3f um" \
  $misaligned $pair_count [expr {$pair_count / [llength [partners [lindex [dict values [lindex [dict values $tiles] 0]] 0]]]}] \
  [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
if {$misaligned > 0} {
  append text [format ", worst offset %.3f um" $worst_offset]
}
figure [expr {$misaligned == 0}] $text
close $figures
close $report
exit [expr {$misaligned > 0}]
