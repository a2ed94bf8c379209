# Decoupling capacitance, placed before detailed routing

# VDD to VSS capacitance in pF at the slow corner (scripts/decap_capacitance)
set DECAP_CELLS {sg13g2_decap_8 0.0338 sg13g2_decap_4 0.0171}

# The workload's 41.0 mW at 1.2 V and 115 MHz switches 248 pF a cycle.
# About nine times that holds the rail within 10% while a cycle's charge
# comes from the decap alone.
set DECAP_TARGET_PF 2200

# The decap goes in while the router can still see it. Its Metal1 comes
# within 0.13 um of the cell edge, and a via pad that the router put beside
# an empty site may reach 0.11 um into it, so decap that arrives after
# routing can break M1.b. The IR drop map puts the first cells beside the
# hungriest logic. insert_decap refuses to run while fill or decap is in
# the rows.
proc insert_block_decap {} {
  analyze_power_grid -net VDD -corner slow
  insert_decap -target_cap $::DECAP_TARGET_PF -cells $::DECAP_CELLS -net VDD
  global_connect
  check_placement -verbose

  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::DECAP_CELLS $master]} {
      dict incr counts $master
    }
  }
  set total 0.0
  dict for {master count} $counts {
    set total [expr {$total + $count * [dict get $::DECAP_CELLS $master]}]
  }
  puts [format "decap: %s, %.0f pF of %.0f pF asked" $counts $total $::DECAP_TARGET_PF]
}
