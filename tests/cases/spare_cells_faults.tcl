# Final layout with a spare that drives a load and one cluster deleted, for the spare cell check

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort -unique $clusters]
if {[llength $clusters] < 2} {
  error "fault: [llength $clusters] spare clusters in $::env(LAYOUT_DEF), two are needed"
}

# First cluster's NAND2 drives its inverter
set cluster [lindex $clusters 0]
set driver [$block findInst spare_c${cluster}_nand2_0]
set load [$block findInst spare_c${cluster}_inv_0]
if {$driver eq "NULL" || $load eq "NULL"} {
  error "fault: no spare_c${cluster}_nand2_0 or spare_c${cluster}_inv_0"
}
set net [odb::dbNet_create $block spare_fault_net]
[$driver findITerm Y] connect $net
set input [$load findITerm A]
$input disconnect
$input connect $net
puts "fault: spare_c${cluster}_nand2_0/Y drives spare_c${cluster}_inv_0/A"

# Last cluster deleted
set cluster [lindex $clusters end]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_c${cluster}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_c${cluster}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "fault: cluster c$cluster deleted, $removed cells"

file mkdir [file dirname $::env(FAULTS_DEF)]
write_def $::env(FAULTS_DEF)
