# Top clock report of one corner

source [file join [file dirname [info script]] setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
set corner $::env(LAYOUT_VIEW_CORNER)
read_libraries [list $corner]
read_db [stage_file final odb]
set ::clock_tree_built 1
read_sdc [layout_path LAYOUT_SDC constraints/rne_top_func.sdc]
set_propagated_clock [all_clocks]
read_spef [stage_file routed spef]

set block [ord::get_db_block]
set report_path [file join $::report_dir clock_$corner.rpt]
set report [open $report_path w]
proc say {text} {
  puts $::report $text
  puts "clock: $text"
}

proc arrival {pin kind} {
  return [get_property [get_pins $pin] arrival_${kind}_rise]
}

# Walk from a tree cell up to the port: the output pins of its ancestors
proc ancestors {inst} {
  set pins {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $pins
    }
    set inst [$driver getInst]
    lappend pins "[$inst getName]/Y"
  }
}

# Tile's internal insertion at this corner, from its view
set tile_view [string map [list @CORNER@ $corner] [lindex $settings(macro_libs) end]]

# Column leaves: late and early arrival at their tiles' clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_array_leaf_([0-9]+)$} [$inst getName] -> column]} {
    lappend leaves [list $column $inst]
  }
}
set leaves [lsort -integer -index 0 $leaves]
if {[llength $leaves] == 0} {
  error "clock: no leaves of the array tree"
}
say "corner $corner, tile view [file tail $tile_view]"
say [format "%-20s %9s %9s %9s %9s" leaf late_ps early_ps inside_ps flops_ps]
set rows {}
set slews {}
foreach entry $leaves {
  lassign $entry column inst
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_pin_name $iterm]
      lappend slews [get_property [get_pins [iterm_pin_name $iterm]] slew_max_rise]
    }
  }
  set late [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin max}]]
  set early [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin min}]]
  lappend rows [list "column $column" $inst $late $early]
}
set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
lassign [tile_clock_insertion $tile_view clk $slew] inside_min inside_max
set inside [expr {($inside_min + $inside_max) / 2.0}]

# Chain-end leaf, at the pins that it drives
set extra [$block findInst clk_array_leaf_end]
set pins {}
foreach iterm [[[$extra findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pins [iterm_pin_name $iterm]
  }
}
lappend rows [list "chain-end leaf" $extra [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin max}]] \
  [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin min}]]]

# Chain-end flops, which stand where a tile's flops stand behind its clock pin
set chain_end_pins {}
foreach inst [$block getInsts] {
  if {[string match $settings(chain_end_pattern) [string map [list "\\" ""] [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
    lappend chain_end_pins [iterm_pin_name [$inst findITerm CLK]]
  }
}
set flops_late [tcl::mathfunc::max {*}[lmap pin $chain_end_pins {arrival $pin max}]]
set flops_early [tcl::mathfunc::min {*}[lmap pin $chain_end_pins {arrival $pin min}]]
set mean_late [expr {[tcl::mathop::+ {*}[lmap pin $chain_end_pins {arrival $pin max}]] / [llength $chain_end_pins]}]
set mean_early [expr {[tcl::mathop::+ {*}[lmap pin $chain_end_pins {arrival $pin min}]] / [llength $chain_end_pins]}]

foreach row $rows {
  lassign $row name inst late early
  if {$name eq "chain-end leaf"} {
    say [format "%-20s %9.1f %9.1f" $name $late $early]
  } else {
    say [format "%-20s %9.1f %9.1f %9.1f %9.1f" $name $late $early $inside [expr {$late + $inside}]]
  }
}
say [format "%-20s %9.1f %9.1f %9s %9.1f  mean of %d flops" "chain-end flops" $mean_late $mean_early "" $mean_late [llength $chain_end_pins]]

# Skew between two leaves with derates: the late arrival of one against
# the early arrival of the other, less the pessimism of their common path
# up to the tree cell where they part
proc parting_pin {first second} {
  set other [ancestors $second]
  foreach pin [ancestors $first] {
    if {[lsearch -exact $other $pin] >= 0} {
      return $pin
    }
  }
  return ""
}

proc worst_skew {rows late_extra early_extra} {
  set worst 0.0
  set worst_pair ""
  foreach first $rows {
    foreach second $rows {
      if {$first eq $second} {
        continue
      }
      set common [parting_pin [lindex $first 1] [lindex $second 1]]
      set credit [expr {$common eq "" ? 0.0 : [arrival $common max] - [arrival $common min]}]
      set skew [expr {[lindex $first 2] + [dict get $late_extra [lindex $first 0]] - [lindex $second 3] - [dict get $early_extra [lindex $second 0]] - $credit}]
      if {$skew > $worst} {
        set worst $skew
        set worst_pair "[lindex $first 0] late against [lindex $second 0] early, parting after $common"
      }
    }
  }
  return [list $worst $worst_pair]
}

set none [dict create]
foreach row $rows {
  dict set none [lindex $row 0] 0.0
}
lassign [worst_skew $rows $none $none] worst worst_pair
set late_values [lmap row $rows {lindex $row 2}]
set spread [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}]
say [format "leaf spread %.1f ps late to late; worst leaf skew with derates %.1f ps (%s); limit %.1f ps" \
  $spread $worst $worst_pair $settings(array_leaf_skew)]

# Skew across the array's flops: each tile's flops from its clock pin plus
# the internal insertion that its view gives, the chain-end flops by their
# own pins
set late_extra [dict create]
set early_extra [dict create]
foreach row $rows {
  dict set late_extra [lindex $row 0] $inside_max
  dict set early_extra [lindex $row 0] $inside_min
}
set flop_rows [lreplace $rows end end [list "chain-end flops" $extra $flops_late $flops_early]]
dict set late_extra "chain-end flops" 0.0
dict set early_extra "chain-end flops" 0.0
lassign [worst_skew $flop_rows $late_extra $early_extra] array_skew array_pair
say [format "array skew with derates %.1f ps (%s): tiles' flops %.1f to %.1f ps by their views, chain-end flops %.1f to %.1f ps; limit %.1f ps" \
  $array_skew $array_pair \
  [expr {[tcl::mathfunc::min {*}[lmap row [lrange $rows 0 end-1] {lindex $row 3}]] + $inside_min}] \
  [expr {[tcl::mathfunc::max {*}[lmap row [lrange $rows 0 end-1] {lindex $row 2}]] + $inside_max}] \
  $flops_early $flops_late $settings(array_skew)]

# Strip against the tiles' flops
set strip_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $chain_end_pins [iterm_pin_name $pin]] < 0} {
    set clocks [get_property [get_pins [iterm_pin_name $pin]] clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
      lappend strip_pins [iterm_pin_name $pin]
    }
  }
}
set strip_mean [expr {[tcl::mathop::+ {*}[lmap pin $strip_pins {expr {([arrival $pin max] + [arrival $pin min]) / 2}}]] / [llength $strip_pins]}]
set tile_mean [expr {[tcl::mathop::+ {*}[lmap row [lrange $rows 0 end-1] {expr {([lindex $row 2] + [lindex $row 3]) / 2}}]] / ([llength $rows] - 1) + $inside}]
say [format "strip flops (%d) at %.1f ps mean, tiles' flops at %.1f ps mean, %+.1f ps apart" \
  [llength $strip_pins] $strip_mean $tile_mean [expr {$strip_mean - $tile_mean}]]
set chain_end_mean [expr {($mean_late + $mean_early) / 2}]
say [format "chain-end flops (%d) at %.1f ps mean, %+.1f ps from the tiles' flops" \
  [llength $chain_end_pins] $chain_end_mean [expr {$chain_end_mean - $tile_mean}]]
report_into $report {report_clock_skew -include_internal_latency -digits 1}
close $report

if {$worst > $settings(array_leaf_skew) || $array_skew > $settings(array_skew)} {
  error "clock: the array tree misses its skew limits at $corner"
}
