# Floorplan and scan targets of the placed haro_fcm

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set placed_def $RESULTS_DIR/2_place.def
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}
set floorplan_def $RESULTS_DIR/1_floorplan.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}

# The specification's targets
set target_utilization 56.0
set utilization_tolerance 1.0
set logic_depth_um 50.0
set chain_clocks {clk_vec clk_vec clk_vec clk_vec clk_vec clk_vec clk_vec clk_cfg}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_signal_layer Metal5

set failures 0
proc verdict {name problems {figure ""}} {
  if {[llength $problems] == 0} {
    puts "check_floorplan: $name: PASS $figure"
  } else {
    incr ::failures
    puts "check_floorplan: $name: FAIL $figure"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}

# Utilization of the scan netlist
# Standard cells of the floorplan's scan netlist plus macros, over the core.
# Repair buffers come later and are reported, not judged. Fill, decap and
# tap cells never count.
proc counted_area {master} {
  if {[$master isBlock]} {
    return [list 0.0 [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(fill|decap)} [$master getName]]} {
    return {0.0 0.0}
  }
  return [list [expr {[um [$master getWidth]] * [um [$master getHeight]]}] 0.0]
}

read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set scan_cells 0.0
set macro_area 0.0
set channel [open $floorplan_def]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "check_floorplan: $floorplan_def uses $master_name, which no LEF has"
    }
    lassign [counted_area $master] cell macro
    set scan_cells [expr {$scan_cells + $cell}]
    set macro_area [expr {$macro_area + $macro}]
  }
}
close $channel
set utilization [expr {100.0 * ($scan_cells + $macro_area) / $core_area}]
set problems {}
if {$scan_cells == 0.0} {
  lappend problems "no standard cell in $floorplan_def"
}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "%.1f%% is not within %.1f of %.1f%%" $utilization $utilization_tolerance $target_utilization]
}
verdict utilization $problems [format "(%.1f%%: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um)" \
  $utilization $scan_cells $macro_area [um [$core dx]] [um [$core dy]]]

# Placed design
set placed_cells 0.0
foreach inst [$block getInsts] {
  set placed_cells [expr {$placed_cells + [lindex [counted_area [$inst getMaster]] 0]}]
}
puts [format "check_floorplan: placed cells %.0f um2, %.1f%% with macros" $placed_cells \
  [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc find_macro {name} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${name}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# Macro keep-outs
set problems {}
set closest ""
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $MACRO_KEEPOUT} {
      lappend problems "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are $gap um apart"
    }
  }
  set box [[lindex $macros $i] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[[lindex $macros $i] getName] is not inside the core"
  }
}
if {[llength $macros] != 7} {
  lappend problems "[llength $macros] macros, not 7"
}
verdict macro_keepout $problems "(closest pair $closest um, limit $MACRO_KEEPOUT um)"

# Macro orientation and pin edges
# The kit's macros have every signal pin on one edge. That edge must face
# standard cells, with room for them before the core edge or another macro.
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend problems "$name is $orient, not R0 or MX"
    continue
  }
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] <= 0} {
      incr low
    } elseif {[$box yMax] >= [$master getHeight]} {
      incr high
    }
  }
  set pins_low [expr {$low > $high}]
  if {$orient eq "MX"} {
    set pins_low [expr {!$pins_low}]
  }
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $logic_depth_um]
  if {$pins_low} {
    set face [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  lassign $face face_x0 face_y0 face_x1 face_y1
  if {$face_y0 < [$core yMin] || $face_y1 > [$core yMax]} {
    lappend problems "$name faces the core edge with its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $face_x1 && [$other_box xMax] > $face_x0
        && [$other_box yMin] < $face_y1 && [$other_box yMax] > $face_y0} {
      lappend problems "$name faces [$other getName] with its pins"
    }
  }
  set facing_cells 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isCore]} {
      lassign [centre [$cell getBBox]] x y
      if {$x >= $face_x0 && $x <= $face_x1 && $y >= $face_y0 && $y <= $face_y1} {
        incr facing_cells
      }
    }
  }
  if {$facing_cells == 0} {
    lappend problems "$name has no standard cell within $logic_depth_um um of its pins"
  }
}
verdict macro_orientation $problems

# Pin sides
proc port_side {port} {
  set box [$port getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

set west_stack [find_macro u_lbuf0]
set east_stack [find_macro u_frbuf0]
set record_low [find_macro u_frbuf1]
set problems {}
if {$west_stack eq "" || $east_stack eq "" || $record_low eq ""} {
  lappend problems "u_lbuf0, u_frbuf0 or u_frbuf1 not found"
} else {
  set gap_west [[$west_stack getBBox] xMax]
  set gap_east [[$east_stack getBBox] xMin]
  set channel_low [[$record_low getBBox] yMax]
  set channel_high [[$east_stack getBBox] yMin]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set side [port_side $port]
  lassign [centre [$port getBBox]] x y
  switch -glob -- $name {
    vec_* {
      set wanted north
      if {$side eq "north" && [info exists gap_west] && ($x < $gap_west || $x > $gap_east)} {
        lappend problems "$name is not in the gap between the macro stacks"
      }
    }
    frec_* {
      set wanted east
      if {$side eq "east" && [info exists channel_low] && ($y < $channel_low || $y > $channel_high)} {
        lappend problems "$name is not at the record buffer channel"
      }
    }
    pch_* - clk_vec {
      set wanted south
    }
    cfg_* - clk_cfg - rst_cfg_n - rst_vec_n - scan_* {
      set wanted west
    }
    default {
      set wanted "no edge"
    }
  }
  if {$side ne $wanted} {
    lappend problems "$name is on the $side edge, not $wanted"
  }
}
verdict pin_sides $problems

# Pin-channel order
# Every pin of pin slice p lies west of every pin of slice p + 1, and clk_vec
# lies between slices 7 and 8.
set problems {}
set previous_east ""
for {set p 0} {$p < $PIN_SLICES} {incr p} {
  set west ""
  set east ""
  foreach bus {pch_exp_lo pch_exp_hi pch_mask pch_cmp_lo pch_cmp_hi} {
    set port [$block findBTerm "$bus\[$p\]"]
    if {$port eq "NULL"} {
      lappend problems "no port $bus\[$p\]"
      continue
    }
    lassign [centre [$port getBBox]] x y
    set west [expr {$west eq "" ? $x : min($west, $x)}]
    set east [expr {$east eq "" ? $x : max($east, $x)}]
  }
  if {$west eq ""} {
    continue
  }
  if {$previous_east ne "" && $west <= $previous_east} {
    lappend problems "pin $p overlaps or lies west of pin [expr {$p - 1}]"
  }
  set slice_west($p) $west
  set slice_east($p) $east
  set previous_east $east
}
set clock_port [$block findBTerm clk_vec]
if {$clock_port ne "NULL" && [info exists slice_east(7)] && [info exists slice_west(8)]} {
  lassign [centre [$clock_port getBBox]] x y
  if {$x <= $slice_east(7) || $x >= $slice_west(8)} {
    lappend problems "clk_vec is not between pin 7 and pin 8"
  }
}
verdict pin_order $problems

# Clock source of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [$clock_input getNet]
      continue
    }
    set inputs [single_input $inst]
    if {$inputs eq ""} {
      return ""
    }
    set net [$inputs getNet]
  }
  return ""
}

# The one connected signal input of a buffer or inverter, else nothing
proc single_input {inst} {
  set inputs {}
  set outputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    } elseif {[$term isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    return [lindex $inputs 0]
  }
  return ""
}

# Scan pins and ports reached from a net through buffers and inverters
proc scan_successors {net} {
  set found {}
  set work [list $net]
  set seen {}
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend found [list register $term]
      } elseif {[single_input $inst] ne ""} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return $found
}

# Synchronizer first stages
# The primitives name their first register "meta". A register whose D comes
# straight from a register of another clock counts too.
proc first_stage {inst} {
  if {[regexp {(^|\.)meta(\\?\[|\$|_reg|$)} [$inst getName]]} {
    return 1
  }
  set clock [clock_source [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      return [expr {[clock_source $clock_pin] ne $clock}]
    }
    set input [single_input $driver]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Scan registers
# Spare flops are named spare_ and have no clock. Each belongs on no chain,
# and a register with a spare's name but a clock still counts as a scan
# register, so the name alone hides no unstitched one.
set scan_flops [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set clock [clock_source [$inst findITerm CLK]]
    if {[string match spare_* [$inst getName]] && $clock eq ""} {
      dict set spare_flops [$inst getName] 1
    } else {
      dict set scan_flops [$inst getName] $clock
    }
  }
}

# Chains
set problems {}
set chained [dict create]
set lengths {}
for {set i 0} {$i < [llength $chain_clocks]} {incr i} {
  set wanted_clock [lindex $chain_clocks $i]
  set in_port [$block findBTerm "scan_in\[$i\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend problems "chain $i: scan_in\[$i\] is missing or unconnected"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain $i: [llength $next] scan loads after [expr {$last eq {} ? {scan_in} : $last}]"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      set ended [$next getName]
      break
    }
    set inst [$next getInst]
    set name [$inst getName]
    if {[dict exists $spare_flops $name]} {
      lappend problems "chain $i: spare flop $name is on the chain"
      break
    }
    if {[dict exists $chained $name]} {
      lappend problems "chain $i: $name is reached twice"
      break
    }
    dict set chained $name $i
    incr length
    set clock [dict get $scan_flops $name]
    if {$clock ne $wanted_clock} {
      lappend problems "chain $i: $name is clocked by '$clock', not $wanted_clock"
    }
    set last $name
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $i: $name has no Q net"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$i\]"} {
    lappend problems "chain $i ends at $ended"
  }
  if {$last ne "" && [first_stage [$block findInst $last]]} {
    lappend problems "chain $i ends on the synchronizer first stage $last"
  }
  lappend lengths $length
  puts "check_floorplan: chain $i on $wanted_clock, $length registers"
}
dict for {name clock} $scan_flops {
  if {![dict exists $chained $name]} {
    lappend problems "$name is on no chain"
  }
}
set unswapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm SCD] eq "NULL"} {
    incr unswapped
  }
}
if {$unswapped > 0} {
  lappend problems "$unswapped registers have no scan input"
}
set spares ""
if {[dict size $spare_flops] > 0} {
  set spares ", [dict size $spare_flops] spare flops off the chains"
}
verdict scan_chains $problems "([dict size $scan_flops] registers, chain lengths [join $lengths {, }]$spares)"

# Scan enable tree
set problems {}
set enable_port [$block findBTerm scan_en]
set reached [dict create]
set tree_buffers 0
set largest_fanout 0
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  lappend problems "scan_en is missing or unconnected"
} else {
  set work [list [$enable_port getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set fanout 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCE"} {
        dict set reached [$inst getName] 1
      } elseif {[single_input $inst] ne ""} {
        incr tree_buffers
        lappend work [[$inst getFirstOutput] getNet]
      }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
  }
}
set missed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![dict exists $reached [$inst getName]]
      && ![dict exists $spare_flops [$inst getName]]} {
    incr missed
    if {$missed <= 5} {
      lappend problems "[$inst getName] has SCE off the scan_en tree"
    }
  }
}
if {$missed > 5} {
  lappend problems "$missed scan enable pins off the tree in all"
}
verdict scan_enable $problems "($tree_buffers buffers, largest fanout $largest_fanout)"

# Routing layers
set problems {}
set tech [ord::get_db_tech]
if {$MAX_ROUTING_LAYER ne $top_signal_layer} {
  lappend problems "signals route up to $MAX_ROUTING_LAYER, not $top_signal_layer"
}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_TRUNK_LAYER MAX_CLOCK_TRUNK_LAYER} {
  if {[set $setting] ni $signal_layers} {
    lappend problems "$setting is [set $setting], outside [lindex $signal_layers 0] to $top_signal_layer"
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers && [$port getSigType] ni {POWER GROUND}} {
        lappend problems "port [$port getName] has a pin on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}
verdict routing_layers [lsort -unique $problems] "(signals $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER)"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
