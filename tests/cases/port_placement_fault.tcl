# Layout with pch_mask[15]'s register moved 300 um north and one register of
# pin slice 3 moved into the column of pin 7, for the port placement check

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc move_by {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  puts "port_fault: moved [$inst getName] by $dx, $dy um"
}

# pch_mask[15]'s register, back through its port buffer
set net [[$block findBTerm {pch_mask[15]}] getNet]
set register NULL
for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "nothing drives pch_mask\[15\]"
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$register eq "NULL"} {
  error "no register behind pch_mask\[15\]"
}
move_by $register 0 300

# one alignment register of pin 3, four columns east
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^gen_pin\\?\[3\\?\]\.u_pin\.slot_lo\\?\[0\\?\]} [$inst getName]]} {
    move_by $inst [expr {4 * 123.0}] 0
    incr moved
  }
}
if {$moved != 1} {
  error "found $moved registers for slot_lo\[0\] of pin 3"
}
write_def $::env(FAULTS_DEF)
