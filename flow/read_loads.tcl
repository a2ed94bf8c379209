# Read-data loads kept on their registers' side of a strip, sourced by the
# placement and clock-tree stages

# The first select after a DOUT register also feeds logic beyond the strip,
# and global placement, which counts wire straight through a macro, may put
# it there. Such a load goes back into the channel beside its register, so
# only the select's output crosses.
proc keep_read_loads {block read_side} {
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend strips [$inst getBBox]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  dict for {register side} $read_side {
    lassign [$register getLocation] register_x register_y
    set nets [list [[$register findITerm Q] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        set load [$term getInst]
        if {$load eq $register || ![$term isInputSignal] || [[$term getMTerm] getName] in {SCD SCE}
            || [$load getPlacementStatus] in {FIRM LOCKED}} {
          continue
        }
        lassign [$load getLocation] load_x load_y
        foreach strip $strips {
          if {$register_x > [$strip xMin] && $register_x < [$strip xMax] && $load_x > [$strip xMin] && $load_x < [$strip xMax]
              && min($register_y, $load_y) < [$strip yMin] && max($register_y, $load_y) > [$strip yMax]} {
            $load setLocation $load_x [expr {$register_y + $side * 3 * $row_height}]
            incr moved
            break
          }
        }
        # on through buffers that repair put after the register
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        }
      }
    }
  }
  return $moved
}

# Registers that a DOUT pin drives alone, each with the side of its macro
# that the pins face (-1 south, 1 north), as the placement put them
proc read_register_sides {block} {
  set read_side {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set side [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {![string match *DOUT* [[$term getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $term]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        dict set read_side [[lindex $loads 0] getInst] $side
      }
    }
  }
  return $read_side
}
