# LEF abstract with four known faults, for the LEF check
#
#   tclsh tests/cases/lef_abstract_faults.tcl GOOD.lef FAULTS.lef

lassign $argv good_file faults_file
set channel [open $good_file]
set lines [split [read $channel] \n]
close $channel

# First rectangle of the first signal pin, one 0.48 um site to the east
set pin_at -1
set moved ""
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
    set pin_at $i
    set moved $name
  } elseif {$pin_at >= 0 && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    lset lines $i [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {$x0 + 0.48}] $y0 [expr {$x1 + 0.48}] $y1 $tail]
    break
  }
}
if {$moved eq ""} {
  error "no signal pin in $good_file"
}

# Metal3 blockage cut in two, leaving a 1 um gap up the middle of the die
set obs_at -1
for {set i [expr {[llength $lines] - 1}]} {$i >= 0} {incr i -1} {
  if {[regexp {^\s*OBS\s*$} [lindex $lines $i]]} {
    set obs_at $i
    break
  }
}
if {$obs_at < 0} {
  error "no obstruction section in $good_file"
}
set cut 0
for {set i $obs_at} {$i < [llength $lines]} {incr i} {
  if {[regexp {^\s*LAYER\s+Metal3\s*;} [lindex $lines $i]] && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex $lines $i+1] -> head x0 y0 x1 y1]} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [format "%s%.3f %.3f %.3f %.3f ;" $head $x0 $y0 [expr {$middle - 0.5}] $y1] \
      [format "%s%.3f %.3f %.3f %.3f ;" $head [expr {$middle + 0.5}] $y0 $x1 $y1]]
    set lines [lreplace $lines $i+1 $i+1 {*}$halves]
    set cut 1
    break
  }
}
if {!$cut} {
  error "no Metal3 blockage in $good_file"
}

# A blockage across the reserved track at y = 168 um, and one on TopMetal2
set added [list "    LAYER Metal5 ;" "     RECT  100.000 167.500 200.000 168.500 ;" \
  "    LAYER TopMetal2 ;" "     RECT  100.000 100.000 110.000 110.000 ;"]
set lines [linsert $lines [expr {$obs_at + 1}] {*}$added]

set channel [open $faults_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "lef_abstract_faults: $moved moved, Metal3 cut, a reserved track blocked and a TopMetal2 shape added in $faults_file"
