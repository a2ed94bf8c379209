# Functional ECO of haro_fcm on release 1.1's routed database
#
# The patch from scripts/eco_patch.py names the cells to add and sweep and
# the pins to reconnect. Only those cells are placed, in free room beside
# the logic they join, and only the nets they touch are routed again.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set route_threads [setting ROUTE_CORES 8]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set patch_file $::env(ECO_PATCH)
set eco_dir $::env(ECO_PNR_DIR)
set final_dir $::env(ECO_FINAL_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir $final_dir

read_corners
read_db $RESULTS_DIR/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

source $patch_file
set db [ord::get_db]
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source $FLOW_DIR/decap.tcl
proc decap_total {} {
  set total 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::DECAP_CELLS $master]} {
      set total [expr {$total + [dict get $::DECAP_CELLS $master]}]
      incr count
    }
  }
  return [list $count $total]
}
lassign [decap_total] decap_start capacitance_start
puts [format "eco1: release 1.1 holds %d decap cells, %.1f pF" $decap_start $capacitance_start]

# Routing state before the edits
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# A pin joins a net that release 1.1 keeps out of repair (a scan enable
# branch, say) with that net's flag lifted for the moment.
proc attach {term net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $kept
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Dead gates
set swept_places {}
foreach name $eco_swept {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco1: FAIL, no cell $name to sweep"
    exit 1
  }
  foreach term [$inst getITerms] {
    touch [$term getNet]
  }
  lappend swept_places [$inst getLocation]
  odb::dbInst_destroy $inst
}

# New nets and gates, and the reconnected pins
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach item $eco_new_cells {
  lassign $item name master
  lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach item $eco_connections {
  lassign $item name pin net_name
  set net [$block findNet $net_name]
  attach [[$block findInst $name] findITerm $pin] $net
  touch $net
}
foreach item $eco_rewired {
  lassign $item name pin before after
  set term [[$block findInst $name] findITerm $pin]
  touch [$term getNet]
  $term disconnect
  set net [$block findNet $after]
  attach $term $net
  touch $net
}

# Places of the new gates
# Each goes to the mean of the drivers of its inputs and the loads of its
# output, found over a few rounds because new gates also feed one another.
# A wide net such as a control signal pulls by its driver alone.
proc connected_centre {inst placed} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} {
        continue
      }
      if {[$term isOutputSignal] ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set box [$peer getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_insts {
    set centre [connected_centre $inst $placed]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

# New registers: scan flops on the clock leaf, reset and scan enable of
# the nearest register of the same unit whose nets have room under the
# fan-out limit of 8, stitched into its chain ahead of it
proc nearest_register {x y prefix} {
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $prefix* $name] || ![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set full 0
    foreach pin {CLK RESET_B} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] >= 9} {
        set full 1
      }
    }
    if {$full} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The scan enable leaves all carry eight loads, so the new register takes
# the nearest net of the scan enable's buffer tree that has room.
proc nearest_branch {leaf x y} {
  set net $leaf
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best {}
  set best_distance 1e12
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$loads >= 8 || $driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    puts "eco1: FAIL, no net of the scan enable tree has room for one more load"
    exit 1
  }
  return $best
}

set new_registers {}
foreach item $eco_new_registers {
  lassign $item name master data reset output
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  lappend new_insts $inst
  attach [$inst findITerm D] [$block findNet $data]
  attach [$inst findITerm Q] [$block findNet $output]
  touch [$block findNet $data]
  touch [$block findNet $output]
  set centre [connected_centre $inst $placed]
  lassign $centre x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_registers [list $inst $output]
}

# Nets left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Room for the new cells
# Fill comes out of the rows around them, then the new cells are legalized
# with every other cell held. Decap comes out only where that is not enough.
proc region_cells {masters margin} {
  set grid [dict create]
  foreach other [$::block getInsts] {
    if {[[$other getMaster] getName] ni $masters} {
      continue
    }
    lassign [$other getLocation] ox oy
    dict lappend grid "[expr {$ox / $margin}],[expr {$oy / $margin}]" $other
  }
  set found [dict create]
  foreach inst $::new_insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $margin}]
    set row [expr {$y / $margin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $grid $key]} {
          continue
        }
        foreach other [dict get $grid $key] {
          lassign [$other getLocation] ox oy
          if {abs($ox - $x) < $margin && abs($oy - $y) < $margin} {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $found]
}

set dbu [$block getDbUnitsPerMicron]
foreach inst [region_cells $fill_cells [expr {15 * $dbu}]] {
  odb::dbInst_destroy $inst
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set decap_removed 0
if {[catch {detailed_placement -max_displacement {60 30}} message]} {
  puts "eco1: legalization needs more room, $message"
  foreach inst [region_cells [dict keys $DECAP_CELLS] [expr {6 * $dbu}]] {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
  detailed_placement -max_displacement {60 30}
}
puts "eco1: [llength $new_insts] cells placed, [llength $eco_swept] swept, $decap_removed decap cells taken out"

# Clock, reset, scan enable and chain of the new registers, taken once they
# are legalized, from the nearest register of the same unit whose nets have
# room under the fan-out limit of 8, so that the clock leaf's wire stays short
foreach item $new_registers {
  lassign $item inst output
  lassign [$inst getLocation] x y
  set neighbour [nearest_register $x $y u_seq.]
  if {$neighbour eq {}} {
    puts "eco1: FAIL, no register of u_seq to take the clock and chain from"
    exit 1
  }
  foreach pin {CLK RESET_B} {
    set net [[$neighbour findITerm $pin] getNet]
    attach [$inst findITerm $pin] $net
    touch $net
  }
  # A branch above the leaves arrives early, so a buffer of the ECO's own
  # gives the scan enable back the delay of a leaf for hold.
  set net [nearest_branch [[$neighbour findITerm SCE] getNet] $x $y]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco1_scan_enable]
  set leaf [odb::dbNet_create $block eco1_scan_enable_net]
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm X] $leaf
  attach [$inst findITerm SCE] $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  touch $net
  touch $leaf
  set chain_in [$neighbour findITerm SCD]
  set previous [$chain_in getNet]
  $chain_in disconnect
  attach [$inst findITerm SCD] $previous
  attach $chain_in [$block findNet $output]
  touch $previous
  puts "eco1: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], ahead of [$neighbour getName] in its chain"
}

set held [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]}}]

# Repair on the changed nets alone
# Every other cell and net is kept as it is, so repair can only size the new
# gates and buffer the nets that they drive. Cells that release 1.1 already
# keeps out of repair keep that flag.
set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
proc hold_the_rest {} {
  foreach inst $::held {
    $inst setDoNotTouch 1
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
proc release_the_rest {} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst $::kept_cells {
    $inst setDoNotTouch 1
  }
  foreach net $::kept_nets {
    $net setDoNotTouch 1
  }
}

# The held cells stay FIRM, so the cells placed here are the PLACED ones.
set ours [dict create]
proc touch_placed_cells {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set ::ours [$inst getName] 1
      foreach term [$inst getITerms] {
        touch [$term getNet]
      }
    }
  }
}
proc unroute_touched {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}

# Slew, load and fan-out at placement, then global routes of the new nets
hold_the_rest
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
detailed_placement -max_displacement {60 30}
touch_placed_cells
release_the_rest
unroute_touched
global_route -end_incremental -congestion_report_file $reports_dir/7_eco1_congestion.rpt

# Timing on the global routes
# Setup keeps 0.15 ns in hand for what extraction adds over the estimate.
hold_the_rest
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.10
global_route -start_incremental
detailed_placement -max_displacement {60 30}
touch_placed_cells
release_the_rest
set rerouted [unroute_touched]
global_route -end_incremental -congestion_report_file $reports_dir/7_eco1_congestion.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco1: $rerouted nets to route again"

# Decap and fill back into the gaps
# Padding is a placement rule only, so its sites take fill as in release 1.1.
# Gaps of four sites or more take decap, the rest one- and two-site fill.
proc fill_gaps {} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  set_placement_padding -masters [rules_padded_masters] -left 0 -right 0
  filler_placement [concat [dict keys $::DECAP_CELLS] sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  set added {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc route_detailed {} {
  set_thread_count $::route_threads
  detailed_route \
    -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $::MAX_ROUTING_LAYER \
    -output_drc $::reports_dir/7_eco1_drc.rpt \
    -verbose 1
  set_thread_count $::threads
}

# As sign-off does, the slow corner reads the extracted capacitance 12% up
# and the fast corner 12% down.
proc extract_scaled {} {
  set spef_file $::eco_dir/7_eco1.spef
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef_file
  set channel [open $spef_file]
  set spef [read $channel]
  close $channel
  set unit [string first "*C_UNIT 1 PF" $spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open [file rootname $spef_file]_$corner.spef w]
    puts -nonewline $channel [string replace $spef $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner [file rootname $spef_file]_$corner.spef
  }
}

proc worst_slacks {label} {
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set setup [expr {[$worst slack] * 1e9}]
  puts [format "eco1: %s, setup WNS %.3f ns at slow, at %s" $label $setup [get_full_name [$worst pin]]]
  set slacks [list $setup]
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set hold [expr {[$worst slack] * 1e9}]
    puts [format "eco1: %s, hold WNS %.3f ns at %s, at %s" $label $hold $corner [get_full_name [$worst pin]]]
    lappend slacks $hold
  }
  return $slacks
}

lassign [decap_total] decap_before capacitance_before
set eco_fill [fill_gaps]
lassign [decap_total] decap_after capacitance_after
puts [format "eco1: decap %d cells, %.1f pF before fill, %d cells, %.1f pF after" \
  $decap_before $capacitance_before $decap_after $capacitance_after]
route_detailed
extract_scaled

# Repair rounds on the extracted wires
# The estimates before the detailed route miss the new wires' real length,
# so a path that the change touched can still miss here. Each round takes
# the stage's own fill out again, repairs the new cells and nets alone,
# and routes the nets of the cells it changed again. Setup keeps 0.1 ns and
# hold 30 ps for what sign-off's
# extraction may differ by.
foreach round {1 2 3} {
  lassign [worst_slacks "round $round"] setup hold_slow hold_fast
  if {$setup >= 0.10 && $hold_slow >= 0.03 && $hold_fast >= 0.03} {
    break
  }
  foreach inst $eco_fill {
    odb::dbInst_destroy $inst
  }
  rules_padding
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $ours [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  global_route -start_incremental
  hold_the_rest
  repair_timing -setup -setup_margin 0.10 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  detailed_placement -max_displacement {60 30}
  touch_placed_cells
  release_the_rest

  # Only the nets of cells that this round sized, moved or added lose
  # their wires, so the rest of the ECO's routing stays as it is.
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "eco1: round $round, $changed nets to route again"
  global_route -end_incremental -congestion_report_file $reports_dir/7_eco1_congestion.rpt
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set eco_fill [fill_gaps]
  route_detailed
  extract_scaled
}
lassign [worst_slacks final] setup hold_slow hold_fast
puts "eco1: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"

# Results
check_placement -verbose
write_db $eco_dir/7_eco1.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $fill_cells [dict keys $DECAP_CELLS]] $final_dir/$DESIGN_NAME.v
write_final_gds $final_dir

drt::check_drc -output_file $reports_dir/7_eco1_check.rpt
set channel [open $reports_dir/7_eco1_check.rpt]
set checked [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco1: $checked router DRC violations"
if {$checked > 0 || $setup < 0.0 || $hold_slow < 0.0 || $hold_fast < 0.0} {
  puts "eco1: FAIL, the routed ECO misses timing or has router DRC violations"
  exit 1
}
