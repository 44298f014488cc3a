# M7 bands kept for the chip mesh

# Return the signal wiring that a DEF puts on M7 inside the bands kept free, the first band um of every
# period um across the die, as a list of count and length in um
proc mesh_band_wiring {def_file period band} {
  set stream [open $def_file]
  set dbu 0
  set in_nets 0
  set count 0
  set length 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
      continue
    }
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set in_nets 0
      continue
    }
    if {!$in_nets || ![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} {
      continue
    }

    # Collect the points of this piece, where * repeats the coordinate before. A patch's RECT is relative to the point before it.
    regsub -all {RECT\s*\([^)]*\)} $rest {} rest
    set points {}
    set x ""
    set y ""
    foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      lappend points [list $x $y]
    }
    set via [expr {[regexp {\)\s+(\S+)\s*$} $rest -> name] && ![string match RECT* $name] ? $name : ""}]
    set on_m7 [expr {$layer eq "M7" || [string match *67* $via]}]
    if {!$on_m7 || ![llength $points]} {
      continue
    }
    if {$dbu == 0} {
      close $stream
      error "$def_file has no UNITS line before its nets"
    }

    # A wire on M7 runs north and south, so one x tells its band
    foreach point $points {
      set offset [expr {fmod(double([lindex $point 0]) / $dbu, $period)}]
      if {$offset < $band} {
        incr count
        if {[llength $points] > 1} {
          set length [expr {$length + abs(double([lindex $points end 1] - [lindex $points 0 1])) / $dbu}]
        }
        break
      }
    }
  }
  close $stream
  if {$dbu == 0} {
    error "$def_file has no UNITS line"
  }
  return [list $count $length]
}
