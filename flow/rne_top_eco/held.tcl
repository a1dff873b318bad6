# Routed nets held as special wiring

# Free the held nets within 0.1 um of a pin that the router can't reach, in
# database units
set ::held_pin_margin 100

# Special wiring of the same shapes as a net's wire
proc hold_wire {net wire} {
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$outline xMin]}] \
        [expr {[$box yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
}

# Turn every routed net but the clocks into special wiring of the same
# shapes, so that the router sees it as fixed metal and routes only the
# nets without wires. The nets' own wires are kept aside and put back
# afterwards.
proc hold_routed_nets {block} {
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # Leave clock nets to the router. As special wiring they lose their
    # rule's double spacing, and new wires beside them added up to 14 fF to
    # the strip's tree.
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    hold_wire $net $wire
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

# Put the held nets' own wires back in place of their special wiring
proc release_held_nets {held} {
  foreach {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Give up the hold on the named nets and on those whose wiring on the lower
# layers overlaps one of the boxes, and unroute them
proc free_nets {block held_name names boxes {layer_pattern {^M[123]$}}} {
  upvar 1 $held_name held
  set kept {}
  set freed 0
  foreach {net wire} $held {
    set near [expr {[$net getName] in $names}]
    foreach special [$net getSWires] {
      if {$near} {
        break
      }
      foreach shape [$special getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {![llength [lsearch -all -inline -regexp $layers $layer_pattern]]} {
          continue
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
      }
      $net clearSpecial
      odb::dbWire_destroy $wire
      incr freed
      puts "held: [$net getName] given up"
    } else {
      lappend kept $net $wire
    }
  }
  set held $kept
  return $freed
}

# Free the held nets beside pins that the router found shut in
proc free_pins {block held_name pins margin} {
  upvar 1 $held_name held
  set boxes {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "held: no pin $name"
    }
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return [free_nets $block held {} $boxes]
}

proc held_detailed_route {} {
  set ::held_route_failed [catch {detailed_route {*}$::held_route_args} ::held_route_message]
}

# Nets named by the router's markers, with the markers' boxes
proc read_markers {path} {
  set markers {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {string map {"\\" ""} $net}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $nets $x1 $y1 $x2 $y2 $layer]
    }
  }
  close $report
  return $markers
}

# Route the nets without wires around the held ones. A pin that the held
# metal shuts in, or a marker left beside held metal, frees the held nets
# there, and the route goes on from its wires.
proc route_around_held {block held_name margin drc_report args} {
  upvar 1 $held_name held
  set units [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    global_route
    set ::held_route_args [list -output_drc $drc_report {*}$args]
    tee -variable log held_detailed_route
    if {$::held_route_failed} {
      set pins [lsort -unique [lmap {match pin} [regexp -all -inline -line {No access point for (\S+) } $log] {set pin}]]
      if {![llength $pins]} {
        error "held: detailed route failed: $::held_route_message"
      }
      set freed [free_pins $block held $pins $margin]
      puts "held: attempt $attempt, [llength $pins] pins without access, $freed held nets given up"
    } else {
      file copy -force $drc_report $drc_report.$attempt
      set markers [read_markers $drc_report]
      if {![llength $markers]} {
        puts "held: attempt $attempt routed clean"
        return
      }
      set names {}
      set boxes {}
      foreach marker $markers {
        lassign $marker nets x1 y1 x2 y2
        lappend names {*}$nets
        lappend boxes [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
          [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
      }
      set names [lsort -unique $names]
      set freed [free_nets $block held $names $boxes]
      puts "held: attempt $attempt, [llength $markers] markers left, $freed held nets given up"

      # Widen the search at markers between changed nets alone, which held
      # metal around them leaves no way to mend
      set widen 0
      while {$freed == 0 && $widen < 2000} {
        incr widen 500
        set wide [lmap box $boxes {
          lassign $box x1 y1 x2 y2
          list [expr {$x1 - $widen}] [expr {$y1 - $widen}] [expr {$x2 + $widen}] [expr {$y2 + $widen}]
        }]
        set freed [free_nets $block held {} $wide {^M[1-5]$}]
        puts "held: attempt $attempt, $freed held nets given up within [expr {$widen / double($units)}] um of the markers"
      }
    }
    if {$freed == 0} {
      error "held: nothing to free at what the router left"
    }
  }
  error "held: the route did not close after six attempts"
}
