# Spare cell clusters for metal-only changes
#
# Sourced after global placement and scan stitching, so that the clusters are legalized with the rest of the
# level's cells. A cluster is created at each point of a regular grid over the standard-cell area that has a
# placed register or logic gate within reach, moved to the nearest such cell, and then further clusters are
# added where a register or logic gate is still out of reach. The specification's section on spare cells gives
# the kinds, names, counts and rules; the project's target check measures them on every stage's database.
#
# Settings (environment):
#   SPARE_PITCH    grid pitch in um
#   SPARE_RADIUS   Manhattan distance in um from a cluster's centre within which it covers a cell; the
#                  target check allows 25 um to the cluster's farthest cell, and the rest is left for the
#                  cluster's own extent and legalization
#   SPARE_GATED    every how many clusters one carries a clock gate with a spare register of its own, or 0
#   SPARE_HOLD     Manhattan distance in um from a memory's or partition's pin edge within which a cluster
#                  carries hold buffers
#   SPARE_PORT_GROUPS  optional port name patterns, one cluster at each group

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach name {SPARE_PITCH SPARE_RADIUS SPARE_GATED SPARE_HOLD} {
  if {![info exists ::env($name)]} {
    utl::error FLW 9901 "$name is not set"
  }
}
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set gated_every $::env(SPARE_GATED)
set hold_reach [expr {round($::env(SPARE_HOLD) * $dbu)}]

# The cluster: instance suffix and master. Registers are the level's scan flop, gates and buffers LVT.
set spare_logic {
  inv_x1 INVx1_ASAP7_75t_L
  inv_x3 INVx3_ASAP7_75t_L
  buf_x2 BUFx2_ASAP7_75t_L
  buf_x4 BUFx4_ASAP7_75t_L
  nand2_a NAND2x1_ASAP7_75t_L
  nand2_b NAND2x1_ASAP7_75t_L
  nor2_a NOR2x1_ASAP7_75t_L
  nor2_b NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
}
set spare_hold {
  hold_a HB1xp67_ASAP7_75t_L
  hold_b HB4xp67_ASAP7_75t_L
}
set register_master SDFHx1_ASAP7_75t_L
set gate_master ICGx1_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
foreach {suffix master} [concat $spare_logic $spare_hold [list reg $register_master cg $gate_master \
  tie_lo $tie_low_master tie_hi $tie_high_master]] {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 9902 "No master $master for spare $suffix"
  }
}

# Registers and logic gates that the clusters must reach: every placed standard cell but buffers, hold and
# clock cells, ties, taps, fill and decap
proc spare_counted {master} {
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    return 0
  }
  return [expr {![regexp {^(BUF|HB|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]}]
}

# Legal places: inside a row and outside every placement blockage. Rows are looked up by their band.
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set ::row_bands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_bands [expr {([$box yMin] - $::row_base) / $::row_height}] $box
}
set ::blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc spare_legal {x y} {
  set inside 0
  set band [expr {($y - $::row_base) / $::row_height}]
  if {[dict exists $::row_bands $band]} {
    foreach box [dict get $::row_bands $band] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $::blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# The cells to cover, in buckets of one pitch
set cells {}
foreach inst [$block getInsts] {
  if {![spare_counted [$inst getMaster]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $cells] == 0} {
  utl::error FLW 9903 "No registers or logic gates to cover"
}
set core [$block getCoreArea]

# Grid points: at each, the nearest legal cell within the radius
set centers {}
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set best {}
    set best_distance $radius
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance <= $best_distance && [spare_legal $x $y]} {
        set best $cell
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      lappend centers $best
    }
  }
}
set grid_count [llength $centers]

# Further clusters where a cell is still out of reach, at the first such cell from the south-west
set uncovered {}
foreach cell $cells {
  lassign $cell x y
  set covered 0
  foreach center $centers {
    if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) <= $radius} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $cell
  }
}
set uncovered [lsort -integer -index 1 [lsort -integer -index 0 $uncovered]]
# Global placement leaves a few cells off the rows (in gaps that detailed placement closes), so such a cell
# gets its cluster at the nearest legal point instead
proc nearest_legal {x y} {
  set best {}
  set best_distance {}
  dict for {band boxes} $::row_bands {
    foreach box $boxes {
      set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set py [expr {min(max($y, [$box yMin] + 1), [$box yMax] - 1)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {($best_distance eq {} || $distance < $best_distance) && [spare_legal $px $py]} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}
set off_row 0
while {[llength $uncovered] > 0} {
  set center {}
  foreach cell $uncovered {
    if {[spare_legal {*}$cell]} {
      set center $cell
      break
    }
  }
  if {$center eq {}} {
    set center [nearest_legal {*}[lindex $uncovered 0]]
    if {$center eq {}} {
      utl::error FLW 9904 "No legal place for a cluster near [lindex $uncovered 0]"
    }
    incr off_row
  }
  lappend centers $center
  set before [llength $uncovered]
  set uncovered [lmap cell $uncovered {
    if {abs([lindex $cell 0] - [lindex $center 0]) + abs([lindex $cell 1] - [lindex $center 1]) <= $radius} {
      continue
    }
    set cell
  }]
  if {[llength $uncovered] == $before} {
    utl::warn FLW 9907 "Cell at [lindex $uncovered 0] is off the rows and farther than the radius from any legal place"
    set uncovered [lrange $uncovered 1 end]
  }
  set centers [lsort -unique $centers]
}

# A cluster at each group of ports that the level names, at the nearest legal point to the middle of their
# pins. The top's lookup ports reach only buffers in the south band, which the reach leaves out, so a fix on a
# lookup port would find no spare there otherwise.
set port_seeds 0
if {[info exists ::env(SPARE_PORT_GROUPS)]} {
  foreach pattern $::env(SPARE_PORT_GROUPS) {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      utl::error FLW 9909 "No port matches $pattern"
    }
    set center [nearest_legal [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {$center eq {}} {
      utl::error FLW 9910 "No legal place for a cluster at the ports $pattern"
    }
    lappend centers $center
    incr port_seeds
  }
}

# Pin edges of the memories and partitions: the side of each macro on which its signal pins lie
set pin_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^(fakeram|fakeregfile|tlbi_)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set side [lindex [lsort -real -index 1 [list \
      [list west [expr {abs($x - [$box xMin])}]] [list east [expr {abs($x - [$box xMax])}]] \
      [list south [expr {abs($y - [$box yMin])}]] [list north [expr {abs($y - [$box yMax])}]]]] 0 0]
    dict incr sides $side
  }
  dict for {side count} $sides {
    switch $side {
      west {lappend pin_edges [list [$box xMin] [$box yMin] [$box xMin] [$box yMax]]}
      east {lappend pin_edges [list [$box xMax] [$box yMin] [$box xMax] [$box yMax]]}
      south {lappend pin_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMin]]}
      north {lappend pin_edges [list [$box xMin] [$box yMax] [$box xMax] [$box yMax]]}
    }
  }
}
proc edge_distance {x y edge} {
  lassign $edge x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# The functional clock of the nearest register whose clock pin is on a port's net
set ::clock_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend ::clock_registers [list $x $y $net]
}
if {[llength $::clock_registers] == 0} {
  utl::error FLW 9905 "No register is clocked straight from a clock port"
}
proc nearest_clock {x y} {
  set best {}
  set best_distance {}
  foreach register $::clock_registers {
    set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [lindex $register 2]
      set best_distance $distance
    }
  }
  return $best
}

# Create the clusters, each cell at its centre in rows of four, for detailed placement to legalize
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set counts {}
set ::spare_untouched {}
set index 0
foreach center [lsort -integer -index 0 [lsort -integer -index 1 $centers]] {
  lassign $center cx cy
  set place [format "x%03dy%03d" [expr {round(double($cx) / $dbu)}] [expr {round(double($cy) / $dbu)}]]
  set prefix spare_${place}_
  if {[$block findInst ${prefix}tie_lo] ne "NULL"} {
    utl::warn FLW 9908 "A second cluster at $place is left out"
    continue
  }
  set hold 0
  foreach edge $pin_edges {
    if {[edge_distance $cx $cy $edge] <= $hold_reach} {
      set hold 1
      break
    }
  }
  set gated [expr {$gated_every > 0 && $index % $gated_every == $gated_every - 1}]
  set members $spare_logic
  if {$hold} {
    lappend members {*}$spare_hold
  }

  # Ties: one for the gates' inputs, one for the registers' and the clock gate's, one high for the gate's enable
  set step [expr {round(1.0 * $dbu)}]
  set slot 0
  set cells {}
  foreach {suffix master} [concat [list tie_lo $tie_low_master tie_lo_reg $tie_low_master] $members \
    [list reg $register_master] [expr {$gated ? [list tie_hi $tie_high_master cg $gate_master reg_cg $register_master] : {}}]] {
    set x [expr {$cx - 2 * $step + ($slot % 4) * $step}]
    set y [expr {$cy - 2 * $::row_height + ($slot / 4) * $::row_height}]
    dict set cells $suffix [spare_cell $prefix$suffix $master $x $y]
    incr slot
  }
  set low [odb::dbNet_create $block ${prefix}low]
  [[dict get $cells tie_lo] findITerm L] connect $low
  set low_reg [odb::dbNet_create $block ${prefix}low_reg]
  [[dict get $cells tie_lo_reg] findITerm L] connect $low_reg
  foreach {suffix master} $members {
    set inst [dict get $cells $suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend ::spare_untouched $inst
  }
  foreach suffix {tie_lo tie_lo_reg} {
    lappend ::spare_untouched [dict get $cells $suffix]
  }

  # Registers: data, scan input and scan enable tied low, on the functional clock or the spare gate's
  set clock [nearest_clock $cx $cy]
  set register [dict get $cells reg]
  foreach pin {D SI SE} {
    [$register findITerm $pin] connect $low_reg
  }
  [$register findITerm CLK] connect $clock
  if {$gated} {
    set high [odb::dbNet_create $block ${prefix}high]
    [[dict get $cells tie_hi] findITerm H] connect $high
    lappend ::spare_untouched [dict get $cells tie_hi]
    set gate [dict get $cells cg]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm ENA] connect $high
    [$gate findITerm SE] connect $low_reg
    set gated_clock [odb::dbNet_create $block ${prefix}gclk]
    $gated_clock setSigType CLOCK
    [$gate findITerm GCLK] connect $gated_clock
    set gated_register [dict get $cells reg_cg]
    foreach pin {D SI SE} {
      [$gated_register findITerm $pin] connect $low_reg
    }
    [$gated_register findITerm CLK] connect $gated_clock
  }
  lappend ::spare_untouched $low $low_reg
  if {$gated} {
    lappend ::spare_untouched $high
  }
  dict incr counts clusters
  dict incr counts cells [dict size $cells]
  dict incr counts hold $hold
  dict incr counts gated $gated
  dict incr counts [$clock getName]
  incr index
}
utl::info FLW 9906 "Spare clusters: [dict get $counts clusters] ($grid_count on the grid, $off_row beside cells off the rows, $port_seeds at ports), [dict get $counts cells] cells,\
 [dict get $counts hold] with hold buffers, [dict get $counts gated] with a clock gate; clocks [dict remove $counts clusters cells hold gated]"

# Join the supplies, then keep repair off the gates, ties and tie nets. Global connection skips a dont_touch
# instance, so it must come first.
global_connect
foreach object $::spare_untouched {
  $object setDoNotTouch 1
}
