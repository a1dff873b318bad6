# Layout picture

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Keep only the cells whose names match a pattern, such as the spares, and
# the macros; the renderer has no highlight outside its window
if {[info exists ::env(PICTURE_ONLY)] && $::env(PICTURE_ONLY) ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(PICTURE_ONLY) [$inst getName]] && ![$inst isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Draw cells and pins, without the supply nets
set options {}
foreach control {{Nets/Power} {Nets/Ground}} {
  lappend options -display_option [list $control false]
}
# Draw a window of the die where one is given, cells only for a placed design
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lappend options -area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_CELLS_ONLY)] && $::env(PICTURE_CELLS_ONLY)} {
  foreach control {{Nets/Signal} {Nets/Clock}} {
    lappend options -display_option [list $control false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
