# Pin order of a level

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_of {north south east west}

# Place each signal pin on its nearest die edge, grouped by bus
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set index 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus index
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "PIN ORDER FAIL: $name has no pin shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list \
    [expr {[$die yMax] / double($dbu) - $y}] [expr {$y - [$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu) - $x}] [expr {$x - [$die xMin] / double($dbu)}]]
  set nearest 0
  foreach distance $distances position {0 1 2 3} {
    if {$distance < [lindex $distances $nearest]} {
      set nearest $position
    }
  }
  lappend buses($bus) [list $index [lindex $edge_of $nearest] $x $y [[$box getTechLayer] getName]]
}

# Report each bus: edge, layer, span and where its lowest and highest bits sit
puts [format "%-22s %5s  %-6s %-6s %-19s %s" bus bits edge layer "span (um)" "bit 0 to top bit (um)"]
foreach bus [lsort -dictionary [array names buses]] {
  set pins [lsort -integer -index 0 $buses($bus)]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 4}]]
  set along [expr {[lindex $edges 0] in {north south} ? 2 : 3}]
  set positions [lsort -real [lmap pin $pins {lindex $pin $along}]]
  puts [format "%-22s %5d  %-6s %-6s %8.2f to %8.2f  %8.2f to %8.2f" $bus [llength $pins] [join $edges ,] [join $layers ,] \
    [lindex $positions 0] [lindex $positions end] [lindex $pins 0 $along] [lindex $pins end $along]]
}
puts "PIN ORDER: [llength [array names buses]] buses"
