# Floorplan stage: outline, macros, pins, rules and power grid

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# technology, cells and netlist
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME

set block [ord::get_db_block]
interp alias {} um {} ord::dbu_to_microns
interp alias {} dbu {} ord::microns_to_dbu
set tech [ord::get_db_tech]

# grid of the outline
# The rows start on a multiple of the row height from the die corner, and
# the core corner also sits on the Metal1 to Metal5 tracks.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $PLACE_SITE]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set track_pitch_x [[$tech findLayer Metal2] getPitch]
set track_pitch_y [[$tech findLayer Metal1] getPitch]
set window_pitch [expr {$RESERVED_EVERY * [[$tech findLayer $RESERVED_LAYER] getPitch]}]
set step_x [lcm $site_width $track_pitch_x]
set step_y [lcm $row_height $track_pitch_y]

set margin_x [expr {int(ceil([dbu $CORE_MARGIN] / double($step_x))) * $step_x}]
set margin_y [expr {int(ceil([dbu $CORE_MARGIN] / double($step_y))) * $step_y}]
set core_sites [expr {round([dbu $CORE_WIDTH] / double($site_width))}]
set core_rows [expr {round([dbu $CORE_HEIGHT] / double($row_height))}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
puts "floorplan: die [um $die_x1] x [um $die_y1] um, core $core_width x $core_height um, $core_rows rows"

# tracks
# Metal1 to Metal5 take the site width across and the Metal1 pitch up, so
# every track meets the cells' pin grid.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer_name -x_offset 0 -x_pitch [um $track_pitch_x] \
    -y_offset 0 -y_pitch [um $track_pitch_y]
}
foreach layer_name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $layer_name]
  set pitch [um [$layer getPitch]]
  set offset [um [$layer getOffset]]
  make_tracks $layer_name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# macros and pins
source $FLOW_DIR/macros.tcl
source $FLOW_DIR/pins.tcl

# placement-time rules
source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

# scan flops go in before the grid
if {[file exists $FLOW_DIR/scan_swap.tcl]} {
  source $FLOW_DIR/scan_swap.tcl
}

# power grid
source $FLOW_DIR/pdn.tcl

# The reserved tracks are blocked after the grid is built, because the grid
# generator keeps its straps far wider of a blockage than the spacing rule
# asks, and would then drop every window strap.
rules_reserved_tracks

# results
file mkdir $RESULTS_DIR
write_db $RESULTS_DIR/1_floorplan.odb
write_def $RESULTS_DIR/1_floorplan.def
