# Spare cells for metal-only fixes, placed after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Cluster plan
# 24 clusters of 12 gates are 1% of the 28,000 logic cells. The mix follows
# the cells that release 1.2's functional ECO used most, with a scan flop
# for a new register.
set spare_clusters 24
set spare_mix {
  sdfrbpq sg13g2_sdfrbpq_1 1
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 1
  a21oi sg13g2_a21oi_1 1
  a22oi sg13g2_a22oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  buf sg13g2_buf_2 1
}
set spare_tie sg13g2_tielo
set tie_fanout 8

# Keep-outs
# Clusters stay clear of the SRAMs with their halos and DOUT rows, of the
# port registers along the edges, and of every cell that the flow placed
# before global placement (read registers, sequencer anchors, port
# registers and pin slices). The loop-buffer and record channels carry the
# SRAMs' data across and are left out whole, with 100 um of logic beyond
# each open end. The loop-buffer channel came out 200.1 um wide on the row
# grid, so a gap counts as a channel up to LOOP_CHANNEL plus a keep-out.
set macro_clearance [ord::microns_to_dbu 40]
set edge_clearance [ord::microns_to_dbu 60]
set placed_clearance [ord::microns_to_dbu 30]
set mouth_length [ord::microns_to_dbu 100]
set channel_limit [ord::microns_to_dbu [expr {$LOOP_CHANNEL + $MACRO_KEEPOUT}]]
set channel_least [ord::microns_to_dbu [expr {2 * $MACRO_KEEPOUT}]]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set keepouts {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_clearance}] [expr {$y0 - $macro_clearance}] \
    [expr {$x1 + $macro_clearance}] [expr {$y1 + $macro_clearance}]]
}
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    set gap [expr {$uy0 - $ly1}]
    if {$gap >= $channel_least && $gap <= $channel_limit && $lx0 < $ux1 && $ux0 < $lx1} {
      lappend keepouts [list [expr {max($lx0, $ux0) - $mouth_length}] $ly1 [expr {min($lx1, $ux1) + $mouth_length}] $uy0]
    }
    set gap [expr {$ux0 - $lx1}]
    if {$gap >= $channel_least && $gap <= $channel_limit && $ly0 < $uy1 && $uy0 < $ly1} {
      lappend keepouts [list $lx1 [expr {max($ly0, $uy0) - $mouth_length}] $ux0 [expr {min($ly1, $uy1) + $mouth_length}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $placed_clearance}] [expr {[$box yMin] - $placed_clearance}] \
      [expr {[$box xMax] + $placed_clearance}] [expr {[$box yMax] + $placed_clearance}]]
  }
}

# Cluster centres
# The points of a 20 um grid that lie in the logic areas are shared out
# among the clusters by Lloyd's method, which leaves every cluster in the
# middle of an equal share of those areas. The first centres are taken at
# even steps along a Hilbert curve through the points, and each centre is
# kept on a grid point, since the mean of a share can fall in a keep-out.
set pitch [ord::microns_to_dbu 20]
proc curve_index {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set size [expr {max([$core dx], [$core dy])}]
  set cell_x [expr {min(1023, int(double($x - [$core xMin]) / $size * 1024))}]
  set cell_y [expr {min(1023, int(double($y - [$core yMin]) / $size * 1024))}]
  return [hilbert_index $cell_x $cell_y 10]
}
set candidates {}
for {set y [expr {[$core yMin] + $edge_clearance}]} {$y <= [$core yMax] - $edge_clearance} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $edge_clearance}]} {$x <= [$core xMax] - $edge_clearance} {incr x $pitch} {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list [curve_index $x $y] $x $y]
    }
  }
}
if {[llength $candidates] < $spare_clusters} {
  error "place: room for [llength $candidates] spare clusters, not $spare_clusters"
}
set candidates [lsort -integer -index 0 $candidates]
set step [expr {double([llength $candidates]) / $spare_clusters}]
set centres {}
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  lappend centres [lrange [lindex $candidates [expr {int(($cluster + 0.5) * $step)}]] 1 2]
}

proc nearest {x y points} {
  set best 0
  set best_distance ""
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set points [lmap candidate $candidates { lrange $candidate 1 2 }]
for {set round 0} {$round < 30} {incr round} {
  set sums [lrepeat $spare_clusters {0.0 0.0 0}]
  foreach point $points {
    lassign $point x y
    set index [nearest $x $y $centres]
    lassign [lindex $sums $index] sum_x sum_y count
    lset sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sum_x sum_y count
    if {$count == 0} {
      lappend moved $centre
    } else {
      lappend moved [lindex $points [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $points]]
    }
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}
set centres [lsort -integer -index 0 [lmap centre $centres { list [curve_index {*}$centre] {*}$centre }]]
puts "place: spare cluster centres settled after $round rounds"

# Clusters
# Every input goes to a tie cell of its own cluster, at most eight to a tie
# as the kit's fanout limit asks, and every output stays open. The flop's
# reset is tied low too, so it holds 0 and never toggles. Spares and their
# ties are fixed in place and kept out of repair. A tie's net is named
# spare_cNN_low_K, because Verilog allows no net with its instance's name.
set tie_master [$db findMaster $spare_tie]
set spare_count 0
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  lassign [lindex $centres $cluster] order x y
  set prefix [format "spare_c%02d" $cluster]
  set ties 0
  set tie_nets {}
  set tie_net NULL
  set tie_loads $tie_fanout
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      place_near $inst $x $y
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {$tie_loads == $tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
          set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
          [$tie getFirstOutput] connect $tie_net
          place_near $tie $x $y
          $tie setDoNotTouch 1
          lappend tie_nets $tie_net
          set tie_loads 0
          incr ties
        }
        $term connect $tie_net
        incr tie_loads
      }
      $inst setDoNotTouch 1
      incr spare_count
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts [format "place: spare cluster %s at (%.1f, %.1f) um, %d ties" $prefix \
    [ord::dbu_to_microns [expr {$x - [$core xMin]}]] [ord::dbu_to_microns [expr {$y - [$core yMin]}]] $ties]
}
global_connect
puts "place: $spare_count spare cells in $spare_clusters clusters"
