# Layout with a clocked register renamed as a spare and taken off its chain, for the floorplan check

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Second register of chain 0
# Its successor takes the first register's output on its scan input, so the
# chain stays whole without it.
proc scan_load {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
      return $term
    }
  }
  error "fault: no scan input on [$net getName]"
}
proc next_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
        return [$term getInst]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set net [[[$term getInst] getFirstOutput] getNet]
        break
      }
    }
  }
  error "fault: no scan register after [$net getName]"
}

set first [next_register [[$block findBTerm {scan_in[0]}] getNet]]
set second [next_register [[$first findITerm Q] getNet]]
set third [next_register [[$second findITerm Q] getNet]]
set bypass [[$second findITerm SCD] getNet]
set third_input [$third findITerm SCD]
$third_input disconnect
$third_input connect $bypass
[$second findITerm SCD] disconnect
set old_name [$second getName]
$second rename spare_c99_sdfrbpq_0
puts "fault: $old_name renamed spare_c99_sdfrbpq_0 and taken off chain 0"

file mkdir [file dirname $::env(FAULTS_DEF)]
write_def $::env(FAULTS_DEF)
