# Manufacturability rules: reserved Metal5 tracks, padding and clock trunks

if {![info exists DESIGN_NAME]} {
  source [file join [file dirname [file normalize [info script]]] settings.tcl]
}

# reserved track centres, from the die's lower edge up
proc rules_reserved_track_centres {} {
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set pitch [$layer getPitch]
  set die [[ord::get_db_block] getDieArea]
  set centres {}
  for {set y [expr {$::RESERVED_FIRST * $pitch}]} {$y <= [$die yMax]} {incr y [expr {$::RESERVED_EVERY * $pitch}]} {
    lappend centres $y
  }
  return $centres
}

# Each reserved track gets a routing blockage as wide as the chip's bus
# wire, so the router keeps the same spacing to it as to the wire itself.
proc rules_reserved_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::RESERVED_LAYER]
  set die [$block getDieArea]
  set half [expr {[ord::microns_to_dbu $::RESERVED_WIRE_WIDTH] / 2}]
  set count 0
  foreach y [rules_reserved_track_centres] {
    set low [expr {max($y - $half, [$die yMin])}]
    set high [expr {min($y + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  puts "rules: $count reserved $::RESERVED_LAYER tracks blocked"
}

# core cells with enough signal pins to need padding
proc rules_padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $::PADDING_MIN_SIGNAL_PINS} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Padding lives in the placer's settings, not in the database, so every
# stage that places cells calls this again.
proc rules_padding {} {
  set masters [rules_padded_masters]
  set_placement_padding -masters $masters -left $::PADDING_SITES -right $::PADDING_SITES
  puts "rules: [llength $masters] masters padded by $::PADDING_SITES site each side"
}

# The router takes the clock range for nets that clock no register.
proc rules_clock_trunks {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLOCK_TRUNK_LAYER-$::MAX_CLOCK_TRUNK_LAYER
}
