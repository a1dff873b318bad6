# Layout session setup

set ::repo_dir [file normalize [file join [file dirname [info script]] .. ..]]
set ::platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $::repo_dir flow settings $::level.tcl]

# Take paths from the environment, defaults under build/
proc layout_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return [file normalize [file join $::repo_dir $default]]
}

set ::build_dir [layout_path LAYOUT_DIR build/$::level]
set ::report_dir [file join $::build_dir reports]
file mkdir $::report_dir

# Pin the thread count so that runs repeat exactly
set_thread_count 4

# Corner libraries of the kit, every flavor, plus the macros' views
proc corner_libraries {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir [file join $::platform_dir lib NLDM]
  set files {}
  foreach flavor $::settings(vt_flavors) {
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib$suffix]
    }
  }
  foreach lib $::settings(macro_libs) {
    lappend files [string map [list @CORNER@ $corner] $lib]
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_lefs {} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach flavor $::settings(vt_flavors) {
    set tag [dict get {LVT L RVT R SLVT SL} $flavor]
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach lef $::settings(macro_lefs) {
    read_lef $lef
  }
}

# Wire values for estimates
proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer $::settings(clock_wire_layer)
  set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)
}

proc set_library_limits {} {
  set_dont_use $::settings(dont_use)
}

# Read the level's constraints, and stop on any that matches nothing
proc read_constraints {} {
  set sdc [layout_path LAYOUT_SDC constraints/${::level}_func.sdc]
  tee -variable text [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $text \n] {
    if {[regexp {not found|does nothing} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "layout: [llength $unmatched] constraints of $sdc match nothing"
  }

  # Free the scan enable. Under its case analysis the repairs take the scan
  # inputs for unobservable and drive them from any nearby net, which breaks
  # the chains. Freed, it gets no setup check. No sign-off mode times the
  # scan enable's tree either: both functional constraint files hold scan_en
  # at 0 and both shift ones at 1 by case analysis. Its hold check and the
  # hold checks of the shift paths stay here, because shift has the same
  # clock tree.
  foreach port $::settings(free_test_ports) {
    unset_case_analysis [get_ports $port]
    set_false_path -setup -from [get_ports $port]
  }
}
