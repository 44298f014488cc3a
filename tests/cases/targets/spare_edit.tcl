# Spare cluster edits for the target cases

# Return the spare instances by cluster prefix and suffix
proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_x[0-9]+y[0-9]+_)(.+)$} [$inst getName] -> prefix suffix]} {
      dict set clusters $prefix $suffix $inst
    }
  }
  if {![dict size $clusters]} {
    error "no spare clusters in $::env(CHECK_ODB)"
  }
  return $clusters
}

# Return the first cluster that has the given cells
proc spare_cluster_with {clusters suffixes} {
  dict for {prefix members} $clusters {
    set found 1
    foreach suffix $suffixes {
      if {![dict exists $members $suffix]} {
        set found 0
      }
    }
    if {$found} {
      return $members
    }
  }
  error "no spare cluster has [join $suffixes {, }]"
}

# Clear dont_touch on instances and nets, and on the nets of the instances' pins, so that the database
# lets a case edit them
proc spare_release {objects} {
  set cleared {}
  foreach object $objects {
    set found [list $object]
    if {[string match *dbInst* $object]} {
      foreach iterm [$object getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend found [$iterm getNet]
        }
      }
    }
    foreach item $found {
      if {[$item isDoNotTouch]} {
        $item setDoNotTouch 0
        lappend cleared $item
      }
    }
  }
  return $cleared
}

# Run an edit of spare instances and nets, and set dont_touch again where it was
proc spare_edit {objects body} {
  set cleared [spare_release $objects]
  uplevel 1 $body
  foreach object $cleared {
    $object setDoNotTouch 1
  }
}

# Remove a spare instance, and leave its tie nets dont_touch
proc spare_destroy {inst} {
  set cleared [spare_release [list $inst]]
  odb::dbInst_destroy $inst
  foreach object $cleared {
    if {$object ne $inst} {
      $object setDoNotTouch 1
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move one cell of every cluster within 25 um of the instance 60 um farther from it, north or south, so that
# the instance is out of reach of every whole cluster while each cluster's other cells stay where they are
proc spare_pull_away {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $inst] x y
  set moved 0
  dict for {prefix members} [spare_clusters] {
    set farthest 0
    dict for {suffix member} $members {
      lassign [centre $member] member_x member_y
      set farthest [expr {max($farthest, abs($member_x - $x) + abs($member_y - $y))}]
    }
    if {$farthest > 25 * $dbu} {
      continue
    }
    set member [dict get $members xor2]
    lassign [$member getLocation] member_x member_y
    set step [expr {[lindex [centre $member] 1] >= $y ? 60 * $dbu : -60 * $dbu}]
    $member setLocation $member_x [expr {$member_y + $step}]
    incr moved
  }
  puts "case: moved the xor2 of $moved clusters away from [$inst getName]"
}

# Return the southmost register or logic gate, as the target check counts them
proc southmost_logic {} {
  set found NULL
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [string match spare_* [$inst getName]] \
      || [regexp {^(BUF|HB|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    if {$found eq "NULL" || [[$inst getBBox] yMin] < [[$found getBBox] yMin]} {
      set found $inst
    }
  }
  return $found
}
