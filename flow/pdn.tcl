# Power grid: Metal1 rails, Metal5 window straps, TopMetal1 stripes

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $TOP_STRIPE_WIDTH -pitch $TOP_STRIPE_PITCH \
  -offset $TOP_STRIPE_OFFSET -spacing [expr {$TOP_STRIPE_PITCH / 2 - $TOP_STRIPE_WIDTH}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# Straps run across each SRAM's upright Metal4 supply pins on window
# middles, VDD and VSS half a strap pitch apart.
set window [um $window_pitch]
set strap_pitch [expr {$MACRO_STRAP_WINDOWS * $window}]
define_pdn_grid -macro -name sram -cells $SRAM_MASTERS -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer $RESERVED_LAYER -width $WINDOW_STRAP_MAX_WIDTH -pitch $strap_pitch \
  -offset [expr {$window / 2}] \
  -spacing [expr {$strap_pitch / 2 - $WINDOW_STRAP_MAX_WIDTH}]
add_pdn_connect -grid sram -layers [list Metal4 $RESERVED_LAYER]
add_pdn_connect -grid sram -layers [list $RESERVED_LAYER TopMetal1]

pdngen

# straight stacks out
# The generator drops a stripe that joins nothing, so it is asked for
# straight rail stacks and they are removed here. Such a stack lands on
# Metal5 at the rail, and three rails in four lie on or next to a reserved
# track. The steps below replace them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {Metal1 TopMetal1}} {
        continue
      }
      set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set over_macro 0
      foreach macro_box $macro_boxes {
        if {$box_x >= [$macro_box xMin] && $box_x <= [$macro_box xMax] &&
            $box_y >= [$macro_box yMin] && $box_y <= [$macro_box yMax]} {
          set over_macro 1
          break
        }
      }
      if {!$over_macro} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Generated via of one row, from the kit's rule for that cut layer.
proc rail_via {rule_name columns} {
  set block [ord::get_db_block]
  set name "rail_${rule_name}_$columns"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set rule [[ord::get_db_tech] findViaGenerateRule $rule_name]
  set metals {}
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    if {[[$layer_rule getLayer] getType] eq "CUT"} {
      set cut $layer_rule
    } else {
      lappend metals $layer_rule
    }
  }
  set metals [lsort -command {apply {{a b} {
    expr {[[$a getLayer] getRoutingLevel] - [[$b getLayer] getRoutingLevel]}
  }}} $metals]
  lassign $metals bottom top
  set cut_box [$cut getRect]
  set cut_pitch [lindex [$cut getSpacing] 0]
  lassign [$bottom getEnclosure] bottom_long bottom_short
  lassign [$top getEnclosure] top_long top_short

  set params [odb::new_dbViaParams]
  $params setBottomLayer [$bottom getLayer]
  $params setCutLayer [$cut getLayer]
  $params setTopLayer [$top getLayer]
  $params setXCutSize [$cut_box dx]
  $params setYCutSize [$cut_box dy]
  $params setXCutSpacing [expr {$cut_pitch - [$cut_box dx]}]
  $params setYCutSpacing [expr {$cut_pitch - [$cut_box dy]}]
  $params setXBottomEnclosure $bottom_long
  $params setYBottomEnclosure $bottom_short
  $params setXTopEnclosure $top_long
  $params setYTopEnclosure $top_short
  $params setNumCutRows 1
  $params setNumCutCols $columns

  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

# rail to window steps
# Under each TopMetal1 stripe every rail of the same net gets a stack to
# Metal4 at the rail, a Metal4 step to the middle track of the nearest
# Metal5 window, a pad there no wider than the window allows, and one
# TopVia1 into the stripe. A rail on a reserved track steps up.
set tech [ord::get_db_tech]
set lower_vias [list [rail_via via1Array 2] [rail_via via2Array 2] [rail_via via3Array 2]]
set window_via [rail_via via4Array 2]
set top_via [rail_via viagen56 1]
set step_width [[$window_via getBBox] dx]
set pad_half [expr {[dbu $WINDOW_STRAP_MAX_WIDTH] / 2}]
set step_layer [$tech findLayer Metal4]
set pad_layer [$tech findLayer $RESERVED_LAYER]
set window_middle [expr {$RESERVED_FIRST * [$pad_layer getPitch] + $window_pitch / 2}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer_name eq "TopMetal1"} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  set steps [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach stripe $stripes {
    lassign $stripe x stripe_low stripe_high
    foreach rail $rails {
      lassign $rail rail_west rail_east rail_y
      if {$x - $step_width < $rail_west || $x + $step_width > $rail_east} {
        continue
      }
      if {$rail_y < $stripe_low || $rail_y > $stripe_high} {
        continue
      }
      set offset [expr {($rail_y - $window_middle) % $window_pitch}]
      set window_y [expr {$rail_y - $offset}]
      if {2 * $offset >= $window_pitch} {
        incr window_y $window_pitch
      }
      foreach via $lower_vias {
        odb::dbSBox_create $steps $via $x $rail_y STRIPE
      }
      set half [expr {$step_width / 2}]
      odb::dbSBox_create $steps $step_layer [expr {$x - $half}] [expr {min($rail_y, $window_y) - $half}] \
        [expr {$x + $half}] [expr {max($rail_y, $window_y) + $half}] STRIPE
      odb::dbSBox_create $steps $window_via $x $window_y STRIPE
      odb::dbSBox_create $steps $pad_layer [expr {$x - $pad_half}] [expr {$window_y - $pad_half}] \
        [expr {$x + $pad_half}] [expr {$window_y + $pad_half}] STRIPE
      odb::dbSBox_create $steps $top_via $x $window_y STRIPE
      incr count
    }
  }
  puts "pdn: $count rail steps on $net_name"
}

# every supply pin reaches the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
