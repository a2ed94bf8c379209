# Manufacturability rules: reserved Metal5 tracks, padding and clock trunks

if {![info exists DESIGN_NAME]} {
  source [file join [file dirname [file normalize [info script]]] settings.tcl]
}

# reserved track centres, from the die's lower edge up
proc rules_reserved_track_centres {} {
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set pitch [$layer getPitch]
  set die [[ord::get_db_block] getDieArea]
  set centres {}
  for {set y [expr {$::RESERVED_FIRST * $pitch}]} {$y <= [$die yMax]} {incr y [expr {$::RESERVED_EVERY * $pitch}]} {
    lappend centres $y
  }
  return $centres
}

# Each reserved track gets a routing blockage as wide as the chip's bus
# wire, so the router keeps the same spacing to it as to the wire itself.
proc rules_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set die [$block getDieArea]
  set half [expr {[ord::microns_to_dbu $::RESERVED_WIRE_WIDTH] / 2}]
  set count 0
  foreach y [rules_reserved_track_centres] {
    set low [expr {max($y - $half, [$die yMin])}]
    set high [expr {min($y + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  puts "rules: $count reserved $::RESERVED_LAYER tracks blocked"
}

# core cells with enough signal pins to need padding
proc rules_padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $::PADDING_MIN_SIGNAL_PINS} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Padding lives in the placer's settings, not in the database, so every
# stage that places cells calls this again.
proc rules_padding {} {
  set masters [rules_padded_masters]
  set_placement_padding -masters $masters -left $::PADDING_SITES -right $::PADDING_SITES
  puts "rules: [llength $masters] masters padded by $::PADDING_SITES site each side"
}

# The router takes the clock range for nets that clock no register.
proc rules_clock_trunks {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLOCK_TRUNK_LAYER-$::MAX_CLOCK_TRUNK_LAYER
}

# Counts on a routed layout
# Run as its own script with RULES_DEF (the routed DEF) and RULES_DIR (the
# report folder). It writes one count for each rule to RULES_DIR/rules.txt
# and ends with 1 when any count is above zero or a count can't be made.

proc rules_count_padding {} {
  set block [ord::get_db_block]
  set padded [rules_padded_masters]
  set site_width 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  set least [expr {$::PADDING_SITES * $site_width}]

  # cells with signal pins, row by row
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      continue
    }
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}]]
  }

  set faults 0
  foreach row_y [array names row_cells] {
    set cells [lsort -integer -index 0 $row_cells($row_y)]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] west_low west_high west_padded
      lassign [lindex $cells $i] east_low east_high east_padded
      if {($west_padded || $east_padded) && $east_low - $west_high < $least} {
        incr faults
      }
    }
  }
  return $faults
}

proc rules_count_clock_trunks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::MIN_CLOCK_TRUNK_LAYER] getRoutingLevel]
  set highest [[$tech findLayer $::MAX_CLOCK_TRUNK_LAYER] getRoutingLevel]
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set trunks 0
  set faults 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }

    # a trunk clocks no register or macro, and pin access stays near its pins
    set leaf 0
    set pin_boxes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        set leaf 1
        break
      }
      set box [$inst getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set wire [$net getWire]
    if {$leaf || $wire eq "NULL"} {
      continue
    }
    incr trunks

    # the block's own clock pin needs access too
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }

    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level >= $lowest && $level <= $highest} {
        continue
      }
      set near_pin 0
      foreach pin_box $pin_boxes {
        lassign $pin_box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          set near_pin 1
          break
        }
      }
      if {!$near_pin} {
        incr faults
      }
    }
  }
  puts "rules: $trunks clock trunk nets"
  return $faults
}

# Metal5 shapes of the layout, one box a line, reserved-track blockages left out
proc rules_write_metal5 {file_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set out [open $file_name w]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              puts $out "[$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]"
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_boxes {}
        if {$via ne "NULL"} {
          set via_boxes [$via getBoxes]
        }
        lassign [$shape getViaXY] centre_x centre_y
        foreach via_box $via_boxes {
          if {[$via_box getTechLayer] eq $layer} {
            puts $out "[expr {$centre_x + [$via_box xMin]}] [expr {$centre_y + [$via_box yMin]}]\
              [expr {$centre_x + [$via_box xMax]}] [expr {$centre_y + [$via_box yMax]}]"
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        puts $out "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $out
}

# The copy gets a bus wire on every reserved track, and KLayout counts the
# places where the layout comes closer to one than the spacing rule allows.
# The wide spacing holds beside metal 0.39 um wide over 1 um of run, as in
# the kit's Metal5 spacing table.
set rules_track_check {
import sys
import klayout.db as db
shapes_file, tracks_file, copy_file = sys.argv[1:4]
die_width, half, narrow, wide_spacing = map(int, sys.argv[4:8])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("reserved_track_copy")
metal5 = layout.layer(67, 0)
bus = layout.layer(67, 100)
for line in open(shapes_file):
    top.shapes(metal5).insert(db.Box(*map(int, line.split())))
for line in open(tracks_file):
    y = int(line)
    top.shapes(bus).insert(db.Box(0, y - half, die_width, y + half))
layout.write(copy_file)
layout_metal = db.Region(top.begin_shapes_rec(metal5)).merged()
bus_wires = db.Region(top.begin_shapes_rec(bus))
wide = layout_metal.sized(-195).sized(195)
markers = layout_metal & bus_wires
markers += layout_metal.separation_check(bus_wires, narrow).polygons()
markers += wide.separation_check(bus_wires, wide_spacing, False, db.Metrics.Euclidian, None, 1000).polygons()
print(markers.merged().count())
}

proc rules_count_reserved_tracks {out_dir} {
  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set half [expr {[ord::microns_to_dbu $::RESERVED_WIRE_WIDTH] / 2}]
  rules_write_metal5 $out_dir/metal5.txt
  set tracks [open $out_dir/reserved_tracks.txt w]
  puts $tracks [join [rules_reserved_track_centres] \n]
  close $tracks
  set count [exec $::env(PYTHON_EXE) -c $::rules_track_check $out_dir/metal5.txt \
    $out_dir/reserved_tracks.txt $out_dir/reserved_track_copy.gds [$die xMax] $half \
    [$layer getSpacing] [ord::microns_to_dbu $::RESERVED_SPACING]]
  return [string trim $count]
}

proc rules_count {def_file out_dir} {
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  foreach lef $::ADDITIONAL_LEFS {
    read_lef $lef
  }
  foreach lib $::SLOW_LIB_FILES {
    read_liberty $lib
  }
  read_def $def_file
  file mkdir $out_dir

  set counts [list \
    clock_trunks [rules_count_clock_trunks] \
    padding [rules_count_padding] \
    reserved_tracks [rules_count_reserved_tracks $out_dir]]
  set report [open $out_dir/rules.txt w]
  foreach {rule count} $counts {
    puts $report "$rule $count"
    puts "rules: $rule $count"
  }
  close $report
  foreach {rule count} $counts {
    if {![string is integer -strict $count] || $count > 0} {
      exit 1
    }
  }
}

if {[info exists ::env(RULES_DEF)]} {
  if {[catch {rules_count $::env(RULES_DEF) $::env(RULES_DIR)} message]} {
    puts "rules: no count, $message"
    exit 2
  }
  exit 0
}
