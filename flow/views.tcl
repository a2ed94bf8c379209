# Hand-off views of haro_fcm from the final database

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $FLOW_DIR/rules.tcl

set layout_file $::env(VIEWS_LAYOUT)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
file mkdir $views_dir

set corner_libraries [dict create slow $SLOW_LIB_FILES fast $FAST_LIB_FILES]
set corner_names {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}

proc read_layout {layout_file} {
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach lef $::ADDITIONAL_LEFS {
      read_lef $lef
    }
    read_def $layout_file
  }
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Layout views
proc write_layout_views {layout_file views_dir} {
  read_layout $layout_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Nothing of the block may reach TopMetal2, which belongs to the chip
  set chip_layer [$tech findLayer TopMetal2]
  set chip_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            if {[$via_box getTechLayer] eq $chip_layer} {
              incr chip_shapes
            }
          }
        } elseif {[$box getTechLayer] eq $chip_layer} {
          incr chip_shapes
        }
      }
    }
  }
  if {$chip_shapes > 0} {
    error "$chip_shapes supply shapes on TopMetal2"
  }

  # Abstract with every occupied layer blocked
  set occupied $views_dir/occupied.lef
  write_abstract_lef -bloat_occupied_layers $occupied
  set channel [open $occupied]
  set lines [split [read $channel] \n]
  close $channel
  set obs_start [lsearch -exact $lines "  OBS"]
  set obs_end [lsearch -exact -start $obs_start $lines "  END"]
  if {$obs_start < 0 || $obs_end < 0} {
    error "no obstruction section in $occupied"
  }

  # Metal1 to Metal4 stay blocked over the whole die
  set die_rect [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set obs {"  OBS"}
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    lappend obs "    LAYER $layer_name ;" "     RECT  $die_rect ;"
  }

  # Metal5 is blocked between the reserved tracks, and each reserved track
  # keeps room for the bus wire and the layer's spacing on either side. The
  # blockage is marked as of the layer's least width, so that the chip's
  # router keeps only that spacing to it, not the one to wide metal. Any
  # block shape that still reaches into the room is blocked too, so the
  # abstract stays true of the layout.
  set reserved [$tech findLayer $::RESERVED_LAYER]
  set open_half [expr {[ord::microns_to_dbu $::RESERVED_WIRE_WIDTH] / 2 + [$reserved getSpacing]}]
  set centres [rules_reserved_track_centres]
  set track_pitch [expr {$::RESERVED_EVERY * [$reserved getPitch]}]
  set first_centre [lindex $centres 0]
  lappend obs [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $::RESERVED_LAYER [ord::dbu_to_microns [$reserved getWidth]]]
  set low [$die yMin]
  foreach centre $centres {
    set high [expr {$centre - $open_half}]
    if {$high > $low} {
      lappend obs [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $low] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $high]]
    }
    set low [expr {$centre + $open_half}]
  }
  if {$low < [$die yMax]} {
    lappend obs [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $low] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }
  rules_write_metal5 $views_dir/metal5.txt
  set channel [open $views_dir/metal5.txt]
  set intruding 0
  while {[gets $channel line] >= 0} {
    lassign $line x0 y0 x1 y1
    set k [expr {int(floor(double($y0 - $first_centre + $open_half) / $track_pitch))}]
    set centre [expr {$first_centre + $k * $track_pitch}]
    if {$y0 < $centre + $open_half || $y1 > $centre + $track_pitch - $open_half} {
      lappend obs [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr intruding
    }
  }
  close $channel
  puts "views: [llength $centres] reserved $::RESERVED_LAYER tracks left open, $intruding block shapes reach into them"

  # TopMetal1 carries only the supply pins, and the room between them is blocked
  set stripes {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      error "no $net_name pin"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set supply_layer [$box getTechLayer]
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
  set supply_layer_name [$supply_layer getName]
  lappend obs "    LAYER $supply_layer_name ;"
  set west [$die xMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe stripe_west stripe_east
    if {$stripe_west > $west} {
      lappend obs [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $west] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns $stripe_west] [ord::dbu_to_microns [$die yMax]]]
    }
    set west [expr {max($west, $stripe_east)}]
  }
  if {$west < [$die xMax]} {
    lappend obs [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $west] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }
  lappend obs "  END"

  set lef [concat [lrange $lines 0 [expr {$obs_start - 1}]] $obs [lrange $lines [expr {$obs_end + 1}] end]]
  set channel [open $views_dir/$::DESIGN_NAME.lef w]
  puts -nonewline $channel [join $lef \n]
  close $channel
  file delete $occupied $views_dir/metal5.txt
  puts "views: LEF abstract with supply pins on $supply_layer_name and no TopMetal2"

  # Netlist without the cells that have no signal pin (fill, decap)
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 && [$master getName] ni $physical_only} {
      lappend physical_only [$master getName]
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$::DESIGN_NAME.v
  puts "views: netlist, leaving out [llength $physical_only] masters with no signal pin"
}

# Parasitics
# The kit ships one set of extraction rules. Sign-off extracts the nominal
# corner with them in OpenROAD, with the technology LEF's via resistance,
# and makes its max and min RC corners by scaling the capacitance by 12% up
# and down, resistance unchanged. We write the same three files. This step
# runs in OpenROAD, because the layout tool's own extraction gave 3% more
# capacitance in total than sign-off's, and 28% more on one net in twenty.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {typ 1.00 slow 1.12 fast 0.88}

proc write_parasitics {layout_file views_dir} {
  read_layout $layout_file
  set routed [routed_nets]
  if {$routed == 0} {
    puts "views: the layout is not routed, so no SPEF is written and the timing views use placement estimates"
    return
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::extraction_rules
  set nominal $views_dir/nominal.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+1\s+PF\s*$} $text unit_line]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  dict for {corner scale} $::corner_capacitance {
    set spef [string map [list $unit_line "*C_UNIT $scale PF"] $text]
    set channel [open $views_dir/${::DESIGN_NAME}_[dict get $::corner_names $corner].spef w]
    puts -nonewline $channel $spef
    close $channel
  }
  file delete $nominal
  puts "views: SPEF of $routed routed nets at [dict keys $::corner_capacitance], capacitance scaled by [dict values $::corner_capacitance]"
}

# Timing views
# Each corner gets a session of its own, because with several corners
# loaded the timing model takes the slow corner's clock to output. The
# model is written from constraints without set_driving_cell, which would
# put the port driver's delay into every arc.
proc write_timing_views {layout_file views_dir corner} {
  foreach lib [dict get $::corner_libraries $corner] {
    read_liberty $lib
  }
  read_layout $layout_file
  set corner_name [dict get $::corner_names $corner]
  set spef $views_dir/${::DESIGN_NAME}_$corner_name.spef
  if {[routed_nets] > 0} {
    if {![file exists $spef]} {
      error "no $spef, so the parasitics must be written first"
    }
    read_spef $spef
  } else {
    source $::PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
  }

  set channel [open [setting SDC_FILE $::ROOT_DIR/constraints/haro_fcm_func.sdc]]
  set constraints [read $channel]
  close $channel
  set kept {}
  foreach line [split $constraints \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      lappend kept $line
    }
  }
  set model_sdc $views_dir/model_func.sdc
  set channel [open $model_sdc w]
  puts $channel [join $kept \n]
  close $channel

  set ::clock_tree_built 1
  read_sdc $model_sdc
  write_timing_model -library_name ${::DESIGN_NAME}_$corner_name -cell_name $::DESIGN_NAME \
    $views_dir/${::DESIGN_NAME}_$corner_name.lib
  file delete $model_sdc
  puts "views: timing model at $corner_name"
}

# Constraints as read on this layout, with the port budgets resolved to
# their reference pins, for a chip team without the sign-off command
proc write_constraints {layout_file views_dir mode} {
  foreach lib $::SLOW_LIB_FILES {
    read_liberty $lib
  }
  read_layout $layout_file
  set ::clock_tree_built 1
  set sdc_file $::ROOT_DIR/constraints/haro_fcm_$mode.sdc
  if {$mode eq "func"} {
    set sdc_file [setting SDC_FILE $sdc_file]
  }
  read_sdc $sdc_file
  write_sdc $views_dir/${::DESIGN_NAME}_$mode.sdc
  puts "views: constraints of mode $mode"
}

switch -- $step {
  layout {
    write_layout_views $layout_file $views_dir
  }
  parasitics {
    write_parasitics $layout_file $views_dir
  }
  slow -
  fast {
    write_timing_views $layout_file $views_dir $step
  }
  func -
  shift {
    write_constraints $layout_file $views_dir $step
  }
  default {
    error "unknown views step $step"
  }
}
