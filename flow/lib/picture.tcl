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

# Draw cells and pins, without the supply nets
set options {}
foreach control {{Nets/Power} {Nets/Ground}} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
