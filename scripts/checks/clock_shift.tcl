# Clock arrival shift at the release 1.0 sinks

set repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(SHIFT_CORNER)
set corner_tag [dict get {slow ss fast ff} $corner]
set limit $::env(SHIFT_MAX_PS)
set modes [expr {[info exists ::env(SHIFT_MODES)] ? $::env(SHIFT_MODES) : {func shift}}]
set figures_path $::env(SHIFT_FIGURES)
set report_path $::env(SHIFT_REPORT)
source [file join $repo_dir flow settings rne_top.tcl]

file mkdir [file dirname $figures_path] [file dirname $report_path]
set figures [open $figures_path w]
set report [open $report_path w]
set failures 0

proc say {message} {
  puts "shift: $message"
  puts $::report $message
}

# Write one judged figure, as key, verdict and text
proc figure {key passed text} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts "shift: $verdict $key  $text"
  puts $::report "$verdict $key  $text"
  puts $::figures "$key\t$verdict\t$text"
}

proc finish {} {
  close $::figures
  close $::report
  if {$::failures > 0} {
    puts "shift: $::corner FAILED ($::failures)"
    exit 1
  }
  puts "shift: $::corner passed"
  exit 0
}

# Inputs, each of which must exist
say "$corner corner, modes $modes, limit $limit ps"
set missing 0
foreach name {SHIFT_BASE_NETLIST SHIFT_BASE_SPEF SHIFT_NETLIST SHIFT_SPEF} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file readable $path]} {
    figure clock_shift_inputs 0 "cannot read $name ($path)"
    incr missing
  } else {
    say "input $name $path"
  }
}
if {$missing > 0} {
  finish
}

# Read the corner's libraries, the SRAMs' and the tile's view
set tag [dict get {slow SS fast FF} $corner]
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners $corner
foreach flavor $settings(vt_flavors) {
  foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    read_liberty [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib$suffix]
  }
}
foreach library $settings(macro_libs) {
  read_liberty [string map [list @CORNER@ $corner] $library]
}

# Read one top's netlist, which replaces the one before, and time it with
# its parasitics in a mode
proc time_design {netlist spef mode} {
  read_verilog $netlist
  link_design rne_top
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [file join $::repo_dir constraints rne_top_$mode.sdc]
  set_propagated_clock [all_clocks]
}

# Clock sinks of the linked top: every flip-flop and latch, the chain ends'
# apart from the strip's, and the clock pins of the SRAMs and the tiles
proc clock_sinks {} {
  set names [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set names $name [expr {[string match $::settings(chain_end_pattern) [string map {\\ {}} $name]] ? "chain_end" : "register"}]
  }
  foreach {pattern kind} {fakeram* sram rne_tile tile} {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin name] eq "clk"} {
          dict set names [get_full_name $pin] $kind
        }
      }
    }
  }
  return $names
}

# Clock arrivals at named pins: late and early, rise and fall, in ps, or
# an empty list where no clock reaches the pin; the libraries' unit is ps
set arrival_kinds {max_rise min_rise max_fall min_fall}
proc arrivals {names} {
  set found [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      dict set found $name missing
      continue
    }
    set values {}
    foreach kind $::arrival_kinds {
      set value [get_property $pin arrival_$kind]
      if {![string is double -strict $value] || abs($value) > 1e30} {
        set values {}
        break
      }
      lappend values $value
    }
    dict set found $name $values
  }
  return $found
}

# Time the release 1.0 top in each mode and take its sinks
time_design $::env(SHIFT_BASE_NETLIST) $::env(SHIFT_BASE_SPEF) [lindex $modes 0]
set sinks [clock_sinks]
set kinds [dict create]
dict for {name kind} $sinks {
  dict incr kinds $kind
}
say "release 1.0 sinks: [join [lmap {kind count} $kinds {format {%d %s} $count $kind}] {, }]"
foreach kind {register chain_end sram tile} {
  if {![dict exists $kinds $kind]} {
    figure clock_shift_inputs 0 "no $kind clock pin in the release 1.0 top"
  }
}
set base [dict create]
foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    time_design $::env(SHIFT_BASE_NETLIST) $::env(SHIFT_BASE_SPEF) $mode
  }
  dict set base $mode [arrivals [dict keys $sinks]]
  say "release 1.0 top timed in $mode"
}

# Time the changed top at the same pins
set changed [dict create]
foreach mode $modes {
  time_design $::env(SHIFT_NETLIST) $::env(SHIFT_SPEF) $mode
  dict set changed $mode [arrivals [dict keys $sinks]]
  say "changed top timed in $mode"
}

# Compare every sink in each mode, the worst of the four arrivals per sink
foreach mode $modes {
  set key clock_shift_${corner_tag}_$mode
  set rows {}
  set lost {}
  set unclocked 0
  set compared 0
  dict for {name before} [dict get $base $mode] {
    set after [dict get $changed $mode $name]
    if {$after eq "missing"} {
      lappend lost "$name is gone"
      continue
    }
    if {[llength $before] == 0 && [llength $after] == 0} {
      incr unclocked
      continue
    }
    if {[llength $before] == 0 || [llength $after] == 0} {
      lappend lost "$name clocked [expr {[llength $before] ? {before the change alone} : {after the change alone}}]"
      continue
    }
    incr compared
    set worst 0.0
    set worst_kind ""
    foreach kind $arrival_kinds old $before new $after {
      if {abs($new - $old) >= abs($worst)} {
        set worst [expr {$new - $old}]
        set worst_kind $kind
        set worst_old $old
        set worst_new $new
      }
    }
    lappend rows [list $worst $name [dict get $sinks $name] $worst_kind $worst_old $worst_new]
  }
  set rows [lsort -real -decreasing -index 0 [lmap row $rows {lset row 0 [expr {abs([lindex $row 0])}]; set row}]]

  say ""
  say "Worst sinks, $corner corner, $mode mode (ps)"
  say [format "%9s  %-8s %-9s %9s %9s  %s" shift kind arrival "1.0" changed pin]
  foreach row [lrange $rows 0 24] {
    lassign $row shift name kind arrival old new
    say [format "%9.2f  %-8s %-9s %9.1f %9.1f  %s" [expr {$new - $old}] $kind $arrival $old $new $name]
  }
  set by_kind [dict create]
  foreach row $rows {
    lassign $row shift name kind
    if {![dict exists $by_kind $kind] || $shift > [dict get $by_kind $kind]} {
      dict set by_kind $kind $shift
    }
  }
  say "worst by kind: [join [lmap {kind shift} $by_kind {format {%s %.2f ps} $kind $shift}] {, }]"
  foreach entry [lrange $lost 0 19] {
    say "lost: $entry"
  }

  if {[llength $lost] > 0} {
    figure ${key}_sinks 0 "[llength $lost] of [dict size $sinks] release 1.0 sinks gone or clocked on one side only (first: [lindex $lost 0])"
  }
  if {$compared == 0} {
    figure $key 0 "no release 1.0 sink has a clock arrival in both tops"
    continue
  }
  lassign [lindex $rows 0] shift name kind arrival old new
  figure $key [expr {$shift <= $limit}] \
    [format "%.2f ps at %s (%s, %s %.1f to %.1f ps) over %d release 1.0 sinks, %d unclocked in both; limit %s ps" \
      $shift $name $kind $arrival $old $new $compared $unclocked $limit]
}

finish
