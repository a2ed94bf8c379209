# Port registers, constant ports and pin slices, placed before global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set padding [expr {$PADDING_SITES * $site_width}]

# Free room by row
# Macros and their halos have no rows, and each cell placed here or before
# takes its span, with its padding, out of its row.
set free_room [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free_room [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

proc take_room {y x0 x1} {
  set spans {}
  foreach span [dict get $::free_room $y] {
    lassign $span s0 s1
    if {$s1 <= $x0 || $s0 >= $x1} {
      lappend spans $span
      continue
    }
    if {$s0 < $x0} {
      lappend spans [list $s0 $x0]
    }
    if {$s1 > $x1} {
      lappend spans [list $x1 $s1]
    }
  }
  dict set ::free_room $y $spans
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_room [$box yMin] [expr {[$box xMin] - $padding}] [expr {[$box xMax] + $padding}]
  }
}

# Puts a cell on the free sites nearest to a point and keeps it there
# through global placement
proc place_near {inst x y} {
  set width [expr {[[$inst getMaster] getWidth] + 2 * $::padding}]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set best {}
  dict for {row_y spans} $::free_room {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span $spans {
      lassign $span s0 s1
      set x0 [expr {max($s0, min($x - $width / 2, $s1 - $width))}]
      set x0 [expr {$core_x + ($x0 - $core_x + $::site_width - 1) / $::site_width * $::site_width}]
      if {$x0 + $width > $s1} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x0 $row_y]
      }
    }
  }
  if {$best eq ""} {
    error "place: no room for [$inst getName]"
  }
  lassign $best cost x0 row_y
  take_room $row_y $x0 [expr {$x0 + $width}]
  $inst setOrient [dict get $::row_orient $row_y]
  $inst setLocation [expr {$x0 + $::padding}] $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]
}

# Registers that a port reaches through logic, leaving out scan inputs
proc port_registers {bterm} {
  set found {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {$output ? ![$term isOutputSignal] : (![$term isInputSignal] || [[$term getMTerm] getName] in {SCD SCE})} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {($output ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

set port_pattern {^(pch|vec|frec|cfg)_}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $bterm $x $y]
  }
}

# Constant outputs
# Synthesis drives the unused record bits from one tie cell through a
# buffer each, and repair then chains buffers along that net to the east
# edge. Each such port gets its own tie cell beside it instead, and the tie
# and its net are kept out of repair.
set constants 0
foreach port $ports {
  lassign $port bterm x y
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  set buffers {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      $term disconnect
    }
  }
  set tie [odb::dbInst_create $block [$driver getMaster] "tie_[regsub -all {[][]} [$bterm getName] _]"]
  [$tie getFirstOutput] connect $port_net
  foreach buffer $buffers {
    set out [[$buffer findITerm X] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
    }
  }
  place_near $tie $x $y
  $tie setDoNotTouch 1
  $port_net setDoNotTouch 1
  lappend pin_registers $tie
  incr constants
}

# Registers on port paths
# A port that reaches one register alone gets it on the free sites nearest
# its pin, in pin order along each edge. The record stream's data registers
# are the record buffer's read registers, which stay at their SRAM pins.
set port_count 0
set enables {}
foreach port [lsort -integer -index 1 [lsort -integer -index 2 $ports]] {
  lassign $port bterm x y
  set registers [port_registers $bterm]
  if {[llength $registers] > 1} {
    lappend enables [list $port $registers]
  }
  if {[llength $registers] != 1 || [[lindex $registers 0] getPlacementStatus] eq "FIRM"} {
    continue
  }
  lappend pin_registers [place_near [lindex $registers 0] $x $y]
  incr port_count
}

# An enable whose registers are all placed by now but one gets that one
# at its pin too (vec_valid and its valid register).
foreach enable $enables {
  lassign $enable port registers
  set free {}
  foreach register $registers {
    if {[$register getPlacementStatus] ne "FIRM"} {
      lappend free $register
    }
  }
  if {[llength $free] == 1} {
    lassign $port bterm x y
    lappend pin_registers [place_near [lindex $free 0] $x $y]
    incr port_count
  }
}
puts "place: $port_count port registers at their pins, $constants constant ports with their own tie cell"

# Pin slices in their columns
# Each slice's other registers go on a grid in its column of the south
# band, six to a row and on every other row, above the port registers.
set slice_width [expr {double([$core dx]) / $PIN_SLICES}]
set slice_columns 6
set slice_first_row 5
set slice_count 0
set slice_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_pin\\?\[(\d+)\\?\]\.u_pin\.} [$inst getName] match pin] && [is_register $inst]
      && [$inst getPlacementStatus] ne "FIRM"} {
    set index -1
    regexp {u_pin\.[^\[]*\[(\d+)} [$inst getName] match index
    dict lappend slice_registers $pin [list $index [$inst getName] $inst]
  }
}
for {set pin 0} {$pin < $PIN_SLICES} {incr pin} {
  set registers [dict get $slice_registers $pin]
  set order 0
  foreach entry [lsort -integer -index 0 [lsort -index 1 $registers]] {
    set inst [lindex $entry 2]
    set column [expr {$order % $slice_columns}]
    set x [expr {int([$core xMin] + $slice_width * ($pin + ($column + 0.5) / $slice_columns))}]
    set y [expr {[$core yMin] + ($slice_first_row + 2 * ($order / $slice_columns)) * $row_height + $row_height / 2}]
    lappend pin_registers [place_near $inst $x $y]
    incr order
    incr slice_count
  }
}
puts "place: $slice_count pin-slice registers on their columns"
