# SRAM placement from the data flow

proc find_macro {name master} {
  set hits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend hits $inst
    }
  }
  if {[llength $hits] != 1} {
    error "macros: expected one $master in $name, found [llength $hits]"
  }
  return [lindex $hits 0]
}

proc snap_down {value origin step} {
  return [expr {$origin + int(floor(($value - $origin) / double($step))) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(($value - $origin) / double($step))) * $step}]
}

set macro_names {
  u_lbuf0  RM_IHPSG13_1P_512x64_c2_bm_bist
  u_lbuf1  RM_IHPSG13_1P_512x64_c2_bm_bist
  u_lstate RM_IHPSG13_1P_64x64_c2_bm_bist
  u_frbuf0 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_frbuf1 RM_IHPSG13_2P_512x32_c2_bm_bist
  u_bmap0  RM_IHPSG13_2P_512x16_c2_bm_bist
  u_bmap1  RM_IHPSG13_2P_512x16_c2_bm_bist
}
foreach {name master} $macro_names {
  set macro($name) [find_macro $name $master]
  set width($name) [[$macro($name) getMaster] getWidth]
  set height($name) [[$macro($name) getMaster] getHeight]
}

# Bottom edges sit on a reserved Metal5 track, so the macro grid's straps,
# offset by half a window, land on window middles.
set window_origin [expr {$RESERVED_FIRST * [[$tech findLayer $RESERVED_LAYER] getPitch]}]
set channel [dbu $MACRO_CHANNEL]
set keepout [dbu $MACRO_KEEPOUT]

# west stack
set macro_x(u_lbuf0) $core_x0
set macro_y(u_lbuf0) [snap_down [expr {$core_y1 - $height(u_lbuf0)}] $window_origin $window_pitch]
set macro_orient(u_lbuf0) R0
set macro_x(u_lbuf1) $core_x0
set macro_y(u_lbuf1) [snap_down [expr {$macro_y(u_lbuf0) - [dbu $LOOP_CHANNEL] - $height(u_lbuf1)}] $window_origin $window_pitch]
set macro_orient(u_lbuf1) MX
set macro_x(u_lstate) $core_x0
set macro_y(u_lstate) [snap_up [expr {$core_y0 + [dbu [expr {$SOUTH_BAND_HEIGHT + $LSTATE_ABOVE_BAND}]]}] \
  $window_origin $window_pitch]
set macro_orient(u_lstate) MX

# east stack
set macro_x(u_frbuf0) [snap_down [expr {$core_x1 - $width(u_frbuf0)}] $core_x0 $site_width]
set macro_y(u_frbuf0) [snap_down [expr {$core_y1 - $height(u_frbuf0)}] $window_origin $window_pitch]
set macro_orient(u_frbuf0) R0
set macro_x(u_frbuf1) $macro_x(u_frbuf0)
set macro_y(u_frbuf1) [snap_down [expr {$macro_y(u_frbuf0) - $channel - $height(u_frbuf1)}] $window_origin $window_pitch]
set macro_orient(u_frbuf1) MX

# bitmap tier under the record buffer
set macro_x(u_bmap1) [snap_down [expr {$core_x1 - $width(u_bmap1)}] $core_x0 $site_width]
set macro_y(u_bmap1) [snap_down [expr {$macro_y(u_frbuf1) - $keepout - $height(u_bmap1)}] $window_origin $window_pitch]
set macro_orient(u_bmap1) R0
set macro_x(u_bmap0) [snap_down [expr {$macro_x(u_bmap1) - $keepout - $width(u_bmap0)}] $core_x0 $site_width]
set macro_y(u_bmap0) $macro_y(u_bmap1)
set macro_orient(u_bmap0) R0

foreach {name master} $macro_names {
  place_macro -macro_name [$macro($name) getName] -location [list [um $macro_x($name)] [um $macro_y($name)]] \
    -orientation $macro_orient($name) -exact
  $macro($name) setPlacementStatus FIRM
}

# keep-out and outline check
set placed [array names macro]
foreach name $placed {
  set box [$macro($name) getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    error "macros: $name lies outside the core"
  }
  foreach other $placed {
    if {[string compare $name $other] >= 0} {
      continue
    }
    set near [$macro($other) getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < $keepout} {
      error "macros: $name and $other are [um [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
  puts [format "macros: %-8s %-2s at (%.2f, %.2f) to (%.2f, %.2f)" $name $macro_orient($name) \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# rows around the macros
lassign $MACRO_PLACE_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Halos as placement blockages
# Without rows under it, a halo is still free room to global placement and
# repair, which then put cells there that legalization has to move far.
foreach name $placed {
  set box [$macro($name) getBBox]
  odb::dbBlockage_create $block \
    [expr {max($core_x0, [$box xMin] - [dbu $halo_x])}] [expr {max($core_y0, [$box yMin] - [dbu $halo_y])}] \
    [expr {min($core_x1, [$box xMax] + [dbu $halo_x])}] [expr {min($core_y1, [$box yMax] + [dbu $halo_y])}]
}
