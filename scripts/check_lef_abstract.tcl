# LEF abstract of haro_fcm read back against the routed layout

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $FLOW_DIR/rules.tcl

set abstract_file $::env(LEF_ABSTRACT)
set layout_file $::env(LEF_LAYOUT)

proc give_up {message} {
  puts "check_lef_abstract: FAIL, $message"
  exit 2
}

set faults 0
proc report {check problems} {
  if {[llength $problems] == 0} {
    puts "check_lef_abstract: $check: PASS"
    return
  }
  puts "check_lef_abstract: $check: FAIL, [llength $problems] faults, first [lindex $problems 0]"
  foreach problem [lrange $problems 1 9] {
    puts "  $problem"
  }
  incr ::faults
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Abstract with the technology LEF, then the layout
foreach file [list $abstract_file $layout_file] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
if {[catch {
  read_lef $TECH_LEF
  read_lef $abstract_file
} message]} {
  give_up "$abstract_file does not read with the technology LEF: $message"
}
set master [[ord::get_db] findMaster $DESIGN_NAME]
if {$master eq "NULL"} {
  give_up "$abstract_file has no macro $DESIGN_NAME"
}
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# Outline
set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die\
    [microns [$die dx]] x [microns [$die dy]] um"
}
report outline $problems

# Pins, shape for shape
proc pin_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $::origin_x}] [expr {[$box yMin] - $::origin_y}] \
      [expr {[$box xMax] - $::origin_x}] [expr {[$box yMax] - $::origin_y}]]
  }
  return [lsort -unique $shapes]
}

proc inside_any {shape shapes} {
  lassign $shape layer x0 y0 x1 y1
  foreach other $shapes {
    lassign $other other_layer ox0 oy0 ox1 oy1
    if {$layer eq $other_layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

set problems {}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [pin_shapes $boxes]]
}
set layout_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set layout_pins [$bterm getName] [list [$bterm getIoType] [pin_shapes $boxes] [$bterm getSigType]]
}
dict for {name pin} $layout_pins {
  lassign $pin direction shapes signal_type
  if {![dict exists $abstract_pins $name]} {
    lappend problems "$name is missing"
    continue
  }
  lassign [dict get $abstract_pins $name] abstract_direction abstract_shapes
  if {$abstract_direction ne $direction} {
    lappend problems "$name is $abstract_direction, in the layout $direction"
  }
  if {$signal_type in {POWER GROUND}} {
    # A supply pin may be cut into pieces, so each piece must lie on a layout pin
    foreach shape $shapes {
      if {![inside_any $shape $abstract_shapes] && $shape ni $abstract_shapes} {
        lappend problems "$name: layout shape $shape is not in the abstract"
      }
    }
    foreach shape $abstract_shapes {
      if {![inside_any $shape $shapes]} {
        lappend problems "$name: abstract shape $shape lies on no layout pin"
      }
    }
  } elseif {$abstract_shapes ne $shapes} {
    lappend problems "$name: abstract [lrange $abstract_shapes 0 1], layout [lrange $shapes 0 1]"
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $layout_pins $name]} {
    lappend problems "$name is not a layout pin"
  }
}
puts "check_lef_abstract: [dict size $layout_pins] layout pins, [dict size $abstract_pins] abstract pins"
report pin_positions $problems

# Obstructions by layer, in the die's coordinates
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
}

# Parts of a rectangle that no rectangle of the list covers, found on the
# grid of all their edges
proc uncovered {region rectangles} {
  lassign $region x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set near {}
  foreach rectangle $rectangles {
    lassign $rectangle rx0 ry0 rx1 ry1
    if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} {
      continue
    }
    lappend near $rectangle
    lappend xs [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]
    lappend ys [expr {max($ry0, $y0)}] [expr {min($ry1, $y1)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set holes {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx0 [lindex $xs $i]
      set cy0 [lindex $ys $j]
      set cx1 [lindex $xs [expr {$i + 1}]]
      set cy1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach rectangle $near {
        lassign $rectangle rx0 ry0 rx1 ry1
        if {$rx0 <= $cx0 && $ry0 <= $cy0 && $rx1 >= $cx1 && $ry1 >= $cy1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend holes [list $cx0 $cy0 $cx1 $cy1]
      }
    }
  }
  return $holes
}

proc hole_text {layer hole} {
  lassign $hole x0 y0 x1 y1
  return "$layer open at ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}

# Metal1 to Metal4 closed over the whole die
set die_region [list 0 0 [$die dx] [$die dy]]
set problems {}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set rectangles {}
  if {[dict exists $obstructions $layer]} {
    set rectangles [dict get $obstructions $layer]
  }
  foreach hole [uncovered $die_region $rectangles] {
    lappend problems [hole_text $layer $hole]
  }
}
report lower_layers $problems

# Reserved Metal5 tracks
# Each track keeps room for the bus wire and the layer's spacing on either
# side, free of blockage and pins. The blockages are marked as of the
# layer's least width, so that the chip's router keeps only that spacing to
# them. The windows between the tracks stay blocked.
set reserved [$tech findLayer $RESERVED_LAYER]
set open_half [expr {[ord::microns_to_dbu $RESERVED_WIRE_WIDTH] / 2 + [$reserved getSpacing]}]
set centres [lmap centre [rules_reserved_track_centres] { expr {$centre - $origin_y} }]
set metal5 {}
if {[dict exists $obstructions $RESERVED_LAYER]} {
  set metal5 [dict get $obstructions $RESERVED_LAYER]
}
set problems {}
foreach rectangle $metal5 {
  set box [lindex $rectangle 4]
  if {[$box getDesignRuleWidth] != [$reserved getWidth]} {
    lassign $rectangle x0 y0 x1 y1
    lappend problems "$RESERVED_LAYER blockage [microns $x0] [microns $y0] [microns $x1] [microns $y1] is not marked with the least width"
    break
  }
}
set pin_rectangles {}
dict for {name pin} $abstract_pins {
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq $RESERVED_LAYER} {
      lappend pin_rectangles [lrange $shape 1 end]
    }
  }
}
set sorted [lsort -integer -index 1 [concat $metal5 $pin_rectangles]]
foreach centre $centres {
  set low [expr {$centre - $open_half}]
  set high [expr {$centre + $open_half}]
  foreach rectangle $sorted {
    lassign $rectangle x0 y0 x1 y1
    if {$y0 >= $high} {
      break
    }
    if {$y1 > $low} {
      lappend problems "track at y [microns $centre] um: shape [microns $x0] [microns $y0] [microns $x1] [microns $y1]\
        within [microns $open_half] um"
    }
  }
}
set windows {}
set low 0
foreach centre $centres {
  if {$centre - $open_half > $low} {
    lappend windows [list 0 $low [$die dx] [expr {$centre - $open_half}]]
  }
  set low [expr {$centre + $open_half}]
}
if {$low < [$die dy]} {
  lappend windows [list 0 $low [$die dx] [$die dy]]
}
foreach window $windows {
  foreach hole [uncovered $window [concat $metal5 $pin_rectangles]] {
    lappend problems [hole_text $RESERVED_LAYER $hole]
  }
}
puts "check_lef_abstract: [llength $centres] reserved $RESERVED_LAYER tracks, [llength $windows] windows between them"
report reserved_tracks $problems

# TopMetal1 for the supply pins only, and nothing on TopMetal2
set problems {}
dict for {name pin} $abstract_pins {
  set signal_type SIGNAL
  if {[dict exists $layout_pins $name]} {
    set signal_type [lindex [dict get $layout_pins $name] 2]
  }
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq "TopMetal1" && $signal_type ni {POWER GROUND}} {
      lappend problems "signal pin $name on TopMetal1"
    }
  }
}
report supply_pins $problems

set problems {}
if {[dict exists $obstructions TopMetal2]} {
  lappend problems "[llength [dict get $obstructions TopMetal2]] blockages on TopMetal2"
}
dict for {name pin} $abstract_pins {
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq "TopMetal2"} {
      lappend problems "pin $name on TopMetal2"
    }
  }
}
report top_metal2 $problems

if {$faults > 0} {
  puts "check_lef_abstract: FAIL, $faults checks failed on $abstract_file"
  exit 1
}
puts "check_lef_abstract: PASS"
