# Pin placement by edge and pin order

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Puts the pins on one edge in list order, from the low end of the span to
# the high end, each on a track of the edge's layer.
proc place_pin_row {names edge from to} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {north south}} {
    set layer_name $::IO_PLACER_V
  } else {
    set layer_name $::IO_PLACER_H
  }
  set step [[$tech findLayer $layer_name] getPitch]

  set count [llength $names]
  set pitch [expr {($to - $from) / ($count + 1) / $step * $step}]
  if {$pitch < $::PIN_SPACING_TRACKS * $step} {
    error "pins: $count pins do not fit on the $edge edge between [um $from] and [um $to]"
  }
  set position [expr {($from + ($to - $from - ($count - 1) * $pitch) / 2) / $step * $step}]
  foreach name $names {
    switch $edge {
      north { set location [list [um $position] [um [$die yMax]]] }
      south { set location [list [um $position] [um [$die yMin]]] }
      east  { set location [list [um [$die xMax]] [um $position]] }
      west  { set location [list [um [$die xMin]] [um $position]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary -placed_status
    incr position $pitch
  }
}

# Each pin is given on the die edge and moved in by half its length, which
# the placer reports for every pin.
suppress_message PPL 70

set pin_step [[$tech findLayer $IO_PLACER_V] getPitch]
set pin_pitch [expr {$PIN_SPACING_TRACKS * $pin_step}]
set halo_x [dbu [lindex $MACRO_PLACE_HALO 0]]
set halo_y [dbu [lindex $MACRO_PLACE_HALO 1]]

# south: pin slices in formatter order, pin 0 at the west end
set slice_width [expr {($core_x1 - $core_x0) / $PIN_SLICES}]
for {set p 0} {$p < $PIN_SLICES} {incr p} {
  set slice_pins [list "pch_exp_lo\[$p\]" "pch_exp_hi\[$p\]" "pch_mask\[$p\]" \
    "pch_cmp_lo\[$p\]" "pch_cmp_hi\[$p\]"]
  set middle [expr {$core_x0 + $p * $slice_width + $slice_width / 2}]
  set half [expr {([llength $slice_pins] + 1) * $pin_pitch / 2}]
  place_pin_row $slice_pins south [expr {$middle - $half}] [expr {$middle + $half}]
}

# clk_vec sits between pin 7 and pin 8, with pch_valid beside it
set middle [expr {($core_x0 + $core_x1) / 2 / $pin_step * $pin_step}]
place_pin_row {clk_vec pch_valid} south [expr {$middle - $pin_pitch}] [expr {$middle + 2 * $pin_pitch}]

# north: vector stream in the gap between the macro stacks
set gap_west [expr {[[$macro(u_lbuf0) getBBox] xMax] + $halo_x}]
set gap_east [expr {[[$macro(u_frbuf0) getBBox] xMin] - $halo_x}]
place_pin_row [concat vec_valid vec_ready [bus_bits vec_data 64] [bus_bits vec_addr 24]] \
  north $gap_west $gap_east

# east: record stream at the channel between u_frbuf0 and u_frbuf1
set channel_south [[$macro(u_frbuf1) getBBox] yMax]
set channel_north [[$macro(u_frbuf0) getBBox] yMin]
place_pin_row [concat frec_valid frec_ready [bus_bits frec_data 64]] east $channel_south $channel_north

# west: scan, register port and resets below u_lstate, scan lowest
set west_north [expr {[[$macro(u_lstate) getBBox] yMin] - $halo_y}]
place_pin_row [concat scan_en scan_mode [bus_bits scan_in 8] [bus_bits scan_out 8] \
  cfg_req cfg_ack cfg_we [bus_bits cfg_addr 12] [bus_bits cfg_wdata 32] [bus_bits cfg_rdata 32] \
  clk_cfg rst_cfg_n rst_vec_n] west $core_y0 $west_north

unsuppress_message PPL 70

# every signal port has an edge
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
