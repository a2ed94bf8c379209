# Placed layout with known floorplan and scan faults, for the floorplan check

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set placed_def $RESULTS_DIR/2_place.def
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}
set faults_def $RESULTS_DIR/check/faults.def
if {[info exists ::env(FAULTS_DEF)]} {
  set faults_def $::env(FAULTS_DEF)
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]

proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $name"
}

proc pin_shapes {port} {
  set shapes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc set_pin_shapes {port shapes} {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach shape $shapes {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus PLACED
}

proc first_scan_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
        return $term
      }
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set net [[[$term getInst] getFirstOutput] getNet]
        break
      }
    }
  }
  error "no scan register behind $port_name"
}

# u_lstate pushed against u_lbuf1
set upper [[macro u_lbuf1] getBBox]
set lower [macro u_lstate]
$lower setPlacementStatus PLACED
$lower setLocation [[$lower getBBox] xMin] [expr {[$upper yMin] - [[$lower getBBox] getDY]}]
puts "fault: u_lstate abuts u_lbuf1"

# u_bmap0 turned over
set turned [macro u_bmap0]
$turned setPlacementStatus PLACED
$turned setOrient R180
puts "fault: u_bmap0 in R180"

# Pins 3 and 4 of pch_exp_lo swapped
set pin_3 [$block findBTerm {pch_exp_lo[3]}]
set pin_4 [$block findBTerm {pch_exp_lo[4]}]
set shapes_3 [pin_shapes $pin_3]
set_pin_shapes $pin_3 [pin_shapes $pin_4]
set_pin_shapes $pin_4 $shapes_3
puts "fault: pch_exp_lo\[3\] and pch_exp_lo\[4\] swapped"

# vec_valid on the west edge
set west_pin [pin_shapes [$block findBTerm {cfg_req}]]
set_pin_shapes [$block findBTerm vec_valid] $west_pin
puts "fault: vec_valid on the west edge"

# scan_mode pin drawn on TopMetal2, which belongs to the chip
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set shapes {}
foreach shape [pin_shapes [$block findBTerm scan_mode]] {
  lappend shapes [lreplace $shape 0 0 $top_layer]
}
set_pin_shapes [$block findBTerm scan_mode] $shapes
puts "fault: scan_mode pin on TopMetal2"

# First registers of chains 0 and 7 exchanged, so both chains mix clocks
set vec_first [first_scan_register {scan_in[0]}]
set cfg_first [first_scan_register {scan_in[7]}]
set vec_net [$vec_first getNet]
set cfg_net [$cfg_first getNet]
$vec_first disconnect
$cfg_first disconnect
$vec_first connect $cfg_net
$cfg_first connect $vec_net
puts "fault: chains 0 and 7 exchange their first registers"

# One register's scan enable cut from the tree
set cut_net [odb::dbNet_create $block scan_en_cut]
set cut_pin [[$vec_first getInst] findITerm SCE]
$cut_pin disconnect
$cut_pin connect $cut_net
puts "fault: SCE of [[$vec_first getInst] getName] off the scan_en tree"

file mkdir [file dirname $faults_def]
write_def $faults_def
