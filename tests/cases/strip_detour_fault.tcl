# Routed layout with one read-data load moved to the far side of u_lbuf1,
# for the strip check

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the first logic load of the register that u_lbuf1's A_DOUT[0] drives
set macro [$block findInst u_lbuf1.u_macro]
set register [[lindex [lsearch -all -inline -not -exact [[[$macro findITerm {A_DOUT[0]}] getNet] getITerms] \
  [$macro findITerm {A_DOUT[0]}]] 0] getInst]
set moved NULL
foreach term [[[$register findITerm Q] getNet] getITerms] {
  if {[$term isInputSignal] && [[$term getMTerm] getName] ni {SCD SCE}} {
    set moved [$term getInst]
    break
  }
}
if {$moved eq "NULL"} {
  error "no logic load on [$register getName]"
}
set box [$macro getBBox]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {[$box yMin] - [ord::microns_to_dbu 30]}]
puts "strip_fault: moved [$moved getName] under [$macro getName]"
write_def $::env(FAULTS_DEF)
