# Spare cells of a haro_fcm layout: count, ties and open outputs

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

if {![info exists ::env(SPARE_LAYOUT)] || ![info exists ::env(SPARE_MINIMUM)]} {
  puts "spare_cells: FAIL, SPARE_LAYOUT and SPARE_MINIMUM must both be given"
  exit 1
}
set minimum $::env(SPARE_MINIMUM)

# After a metal-only ECO, the spares that its patch connects are counted
# apart, and the free ones must number exactly SPARE_PLACED less those.
set used_names {}
if {[info exists ::env(SPARE_PATCH)]} {
  namespace eval patch {
    source $::env(SPARE_PATCH)
  }
  foreach item $patch::eco_spares {
    lappend used_names [lindex $item 0]
  }
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(SPARE_LAYOUT)
set block [ord::get_db_block]

proc is_tie {inst} {
  return [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]
}

# Spares by cluster and type
# A spare is named spare_cNN_TYPE_K and its tie cells spare_cNN_tie_K.
set problems {}
set by_type [dict create]
set by_cluster [dict create]
set spares 0
set ties 0
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
    lappend problems "$name does not read as spare_cNN_TYPE_K"
    continue
  }
  if {[is_tie $inst]} {
    incr ties
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && ![string match spare_c${cluster}_* [[$load getInst] getName]]} {
          lappend problems "$name ties [[$load getInst] getName]/[[$load getMTerm] getName], which is no spare of its cluster"
        }
      }
      if {[llength [[$term getNet] getBTerms]] > 0} {
        lappend problems "$name drives a port"
      }
    }
    continue
  }
  set master [[$inst getMaster] getName]
  if {$name in $used_names} {
    incr used
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isInputSignal] && ($net eq "NULL" || [string match spare_c*_low_* [$net getName]])} {
        lappend problems "$name is used by the ECO, but its [[$term getMTerm] getName] is not on a signal net"
      } elseif {[$term isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
        lappend problems "$name is used by the ECO, but its output drives nothing"
      }
    }
    continue
  }
  dict incr by_type $master
  dict incr by_cluster $cluster
  incr spares

  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [is_tie [$driver getInst]]
              && [string match spare_c${cluster}_tie_* [[$driver getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend problems "$name/$pin is not on a tie net of its cluster"
      }
    } elseif {[$term isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        lappend problems [format "%s/%s drives %d load%s" $name $pin $loads [expr {$loads == 1 ? "" : "s"}]]
      }
    }
  }
}

# Report
foreach master [lsort [dict keys $by_type]] {
  puts [format "spare_cells: %-18s %4d" $master [dict get $by_type $master]]
}
set sizes {}
foreach cluster [lsort [dict keys $by_cluster]] {
  lappend sizes "c$cluster [dict get $by_cluster $cluster]"
}
puts "spare_cells: [dict size $by_cluster] clusters: [join $sizes {, }]"
puts "spare_cells: $spares spares and $ties tie cells, at least $minimum spares wanted"
if {$spares < $minimum} {
  lappend problems "$spares spares, fewer than $minimum"
}
if {[info exists ::env(SPARE_PLACED)]} {
  set exact [expr {$::env(SPARE_PLACED) - [llength $used_names]}]
  puts "spare_cells: $used of the [llength $used_names] spares that the ECO uses found,\
    exactly $exact free spares wanted ($::env(SPARE_PLACED) placed)"
  if {$spares != $exact} {
    lappend problems "$spares free spares instead of exactly $exact"
  }
  if {$used != [llength $used_names]} {
    lappend problems "[expr {[llength $used_names] - $used}] spares that the ECO names are missing"
  }
}
foreach problem [lrange $problems 0 29] {
  puts "spare_cells:   $problem"
}
if {[llength $problems] > 30} {
  puts "spare_cells:   ... [expr {[llength $problems] - 30}] more"
}
if {[llength $problems] > 0} {
  puts "spare_cells: FAIL ([llength $problems] problems)"
  exit 1
}
puts "spare_cells: PASS"
