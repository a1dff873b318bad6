# Power of one level at the workload

set ::level $::env(POWER_LEVEL)
source [file join [file dirname [info script]] .. .. flow $::level setup.tcl]
read_libraries typical
read_db [layout_path POWER_DB build/$::level/final.odb]
set ::clock_tree_built 1
read_sdc [layout_path POWER_SDC constraints/${::level}_func.sdc]
set_propagated_clock [all_clocks]
read_spef [layout_path POWER_SPEF build/$::level/routed.spef]

# Read the toggle density (per second) and duty of every pin from the
# bench's activity file, whose names use dots for the hierarchy
set activity {}
set source [open $::env(POWER_ACTIVITY)]
while {[gets $source line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $source
if {[dict size $activity] == 0} {
  error "power: no activity in $::env(POWER_ACTIVITY)"
}
puts "power: [dict size $activity] activities read from $::env(POWER_ACTIVITY)"

# Annotate ports and pins, per nanosecond
set_cmd_units -time ns
set annotated 0
set missing {}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ne "internal"} {
    lappend missing [get_full_name $pin]
  }
}
puts "power: $annotated pins annotated, [llength $missing] without activity"
if {[llength $missing] > 0} {
  error "power: no activity for [llength $missing] pins, first [lrange $missing 0 4]"
}

# Sum the power of a group of instances, in mW
proc group_power {instances} {
  set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
  if {[llength $instances] == 0} {
    return $sums
  }
  tee -variable text -quiet [list report_power -instances $instances -format json -digits 6]
  foreach line [split $text \n] {
    if {[regexp {"(internal|switching|leakage|total)": ([-+0-9.eE]+)} $line -> field value]} {
      dict set sums $field [expr {[dict get $sums $field] + $value * 1e3}]
    }
  }
  return $sums
}

# Split the cells into blocks, SRAMs and logic
set groups {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    dict lappend groups "sram $master" $cell
  } elseif {[get_property $cell is_macro]} {
    dict lappend groups "block $master" $cell
  } else {
    dict lappend groups logic $cell
  }
}

set out [open $::env(POWER_OUT) w]
puts $out "level\tpart\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach part [lsort [dict keys $groups]] {
  set cells [dict get $groups $part]
  set sums [group_power $cells]
  set row [list $::level [string map {" " :} $part] [llength $cells]]
  foreach field {internal switching leakage total} {
    lappend row [format %.4f [dict get $sums $field]]
  }
  puts $out [join $row \t]
  puts "power: $::level $part, [llength $cells] cells, [format %.3f [dict get $sums total]] mW"
}
close $out
