# Layout targets of one level

set target_failures 0

# Print a target's verdict and figure
proc target {name verdict figure} {
  global target_failures
  if {$verdict eq "FAIL"} {
    incr target_failures
  }
  puts [format "%-6s %-16s %s" $verdict $name $figure]
}

# Print the first problems of a target
proc show {problems} {
  foreach message [lrange $problems 0 4] {
    puts "  $message"
  }
  if {[llength $problems] > 5} {
    puts "  and [expr {[llength $problems] - 5}] more"
  }
}

# Return those of the names that this run checks
proc wanted {names} {
  global targets
  set found {}
  foreach name $names {
    if {$name in $targets} {
      lappend found $name
    }
  }
  return $found
}

# Cells, taps and macros over the core, in percent
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# Routing levels of a via's bottom and top layers
proc via_levels {via} {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Shapes of a supply net, each as its lowest and highest routing level and its box: wires, vias and pins
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set levels [lrepeat 2 [[$box getTechLayer] getRoutingLevel]]
      } elseif {[$box getTechVia] ne "NULL"} {
        set levels [via_levels [$box getTechVia]]
      } else {
        set levels [via_levels [$box getBlockVia]]
      }
      lappend shapes [list {*}$levels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set levels [lrepeat 2 [[$box getTechLayer] getRoutingLevel]]
        lappend shapes [list {*}$levels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Return the first and last track strictly between two x coordinates
proc crossed_tracks {x1 x2 origin step count} {
  set first [expr {max(0, ($x1 - $origin) / $step + 1)}]
  set last [expr {min($count - 1, -(-($x2 - $origin) / $step) - 1)}]
  return [list $first $last]
}

# Distance between two instances in um, zero where they touch
proc separation {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Inputs from make, or from a case that has loaded and changed the database
foreach name {CHECK_DESIGN CHECK_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set design $::env(CHECK_DESIGN)
set stage [file tail $::env(CHECK_ODB)]
if {[ord::get_db_block] eq "NULL"} {
  if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL: no database $::env(CHECK_ODB)"
    exit 1
  }
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Checking the targets of $design on $::env(CHECK_ODB)"

# Targets of each level
switch $design {
  tlbi_slice {
    set top_layer M6
    set south_ports {lookup_*}
    set level_targets {utilization pin_edges pin_layers wire_layers slvt clock \
      spare_count spare_kinds spare_ties spare_dont_touch spare_clock spare_reach spare_keepout}
  }
  tlbi_root {
    set top_layer M6
    # The release 1.1 root has its status ports at the west end of the north edge (specification, root pin
    # table), toward the register block beside it; release 1.0's had them on the south edge
    set south_ports {tree_*}
    set level_targets {utilization pin_edges pin_layers wire_layers slvt clock \
      spare_count spare_kinds spare_ties spare_dont_touch spare_clock spare_reach spare_keepout}
  }
  tlbi_top {
    set top_layer M7
    set south_ports {lookup*}
    set level_targets {channels spine pin_edges pin_layers wire_layers m7_reserve slvt \
      sensor_centre sensor_halo sensor_routing analog_supply clock spare_count spare_kinds spare_ties \
      spare_dont_touch spare_clock spare_reach spare_keepout}
  }
  default {
    puts "FAIL: no targets for $design"
    exit 1
  }
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Leave out the spare targets where the build places no spare clusters
if {![info exists ::env(SPARE_CELLS)] || !$::env(SPARE_CELLS)} {
  set level_targets [lsearch -all -inline -not -glob $level_targets spare_*]
  puts "SKIP: spare targets, SPARE_CELLS is 0"
}

# The floorplan check names the targets it needs and adds up the failures itself. Run alone, this
# script checks every target of the level and sets the exit status.
if {![info exists targets]} {
  set targets $level_targets
  set standalone 1
}

# Utilization. The core is sized for 54% at the floorplan, and the flow's buffers, clock tree and hold
# repair add to the cells later, so the floorplan's figure is held to the target and the checked
# stage's figure is only reported.
if {"utilization" in $targets} {
  set utilization_target 54.0
  set utilization_margin 2.0
  # An ECO variant has no floorplan of its own, so the make target names the base's
  if {[info exists ::env(CHECK_FLOORPLAN_ODB)] && $::env(CHECK_FLOORPLAN_ODB) ne ""} {
    set start_path $::env(CHECK_FLOORPLAN_ODB)
  } else {
    set start_path [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
  }
  if {![info exists start_block] && [file exists $start_path]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_path
    set start_block [[$start_db getChip] getBlock]
  }
  if {![info exists start_block]} {
    target utilization FAIL "no floorplan database $start_path"
  } else {
    set start [utilization $start_block]
    target utilization [expr {abs($start - $utilization_target) <= $utilization_margin ? "PASS" : "FAIL"}] \
      [format "%.1f%% at the floorplan, target %.0f%% +- %.0f, %.1f%% at %s" \
        $start $utilization_target $utilization_margin [utilization $block] $stage]
  }
}

# Partitions and sensor of the top
set floorplan_targets [wanted {channels spine}]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_root u_sensor} {
  set instance($name) [$block findInst $name]
  if {[llength $floorplan_targets] && $instance($name) eq "NULL"} {
    foreach missing $floorplan_targets {
      target $missing FAIL "no instance $name"
    }
    set floorplan_targets {}
  }
}

# Channels between partitions
if {"channels" in $floorplan_targets} {
  set channel_limit 12.0
  set figures {}
  set verdict PASS
  foreach {first second} {u_slice0 u_slice1 u_slice2 u_slice3 u_root u_slice1 u_root u_slice2} {
    set width [separation $instance($first) $instance($second)]
    lappend figures [format "%s to %s %.1f um" $first $second $width]
    if {$width > $channel_limit} {
      set verdict FAIL
    }
  }
  target channels $verdict "[join $figures {, }], limit [format %.0f $channel_limit] um"
}

# The spine between slice 1 and slice 2 is the sensor's site, not a channel between partitions, so it
# is held to hold the sensor with its halo instead
set sensor_halo 5.0
if {"spine" in $floorplan_targets} {
  set west [$instance(u_slice1) getBBox]
  set east [$instance(u_slice2) getBBox]
  set site [$instance(u_sensor) getBBox]
  set halo [expr {round($sensor_halo * $dbu)}]
  set inside [expr {[$site xMin] - $halo >= [$west xMax] && [$site xMax] + $halo <= [$east xMin]}]
  target spine [expr {$inside ? "PASS" : "FAIL"}] [format \
    "%.1f um between u_slice1 and u_slice2, the site of u_sensor, which needs %.1f um with its halo" \
    [expr {double([$east xMin] - [$west xMax]) / $dbu}] [expr {double([$site getDX]) / $dbu + 2 * $sensor_halo}]]
}

# Pin edges: the lookup ports south, the rest north, none on the abutting east and west edges
if {"pin_edges" in $targets} {
  set problems {}
  set edges [dict create north 0 south 0 other 0]
  set lookup_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend problems "pin $name is not placed"
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge other
    }
    dict incr edges $edge
    set expected north
    foreach pattern $south_ports {
      if {[string match $pattern $name]} {
        set expected south
      }
    }
    if {$edge ne $expected} {
      lappend problems "pin $name is on the [expr {$edge eq {other} ? {east or west} : $edge}] edge, expected $expected"
    }
    if {[string match lookup* $name]} {
      lappend lookup_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
  }
  set figure [format "%d north, %d south, %d elsewhere" [dict get $edges north] [dict get $edges south] \
    [dict get $edges other]]

  # Slice: lookup pins west to east in port order
  if {$design eq "tlbi_slice"} {
    set order {}
    foreach port {lookup_req_valid lookup_req_ready lookup_req_data lookup_resp_valid lookup_resp_ready lookup_resp_data} {
      set bits {}
      foreach pin $lookup_pins {
        set name [lindex $pin 1]
        if {$name eq $port} {
          lappend bits [list -1 $name]
        } elseif {[regexp "^${port}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
          lappend bits [list $index $name]
        }
      }
      lappend order {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
    set placed [lmap pin [lsort -integer -index 0 $lookup_pins] {lindex $pin 1}]
    if {$placed ne $order || [llength $placed] != 164} {
      lappend problems "lookup pins are not in port order west to east ([llength $placed] pins)"
      append figure ", lookup pins out of order"
    } else {
      append figure ", lookup pins in port order"
    }
  }

  # Top: each slice's lookup port under that slice, the slices west to east
  if {$design eq "tlbi_top"} {
    set previous ""
    set edge_problems [llength $problems]
    foreach index {0 1 2 3} {
      set slice [$block findInst u_slice$index]
      if {$slice eq "NULL"} {
        lappend problems "no instance u_slice$index"
        continue
      }
      set span [$slice getBBox]
      if {$previous ne "" && [$span xMin] < [$previous xMax]} {
        lappend problems "u_slice$index is not east of the slice before it"
      }
      set previous $span
      set count 0
      foreach pin $lookup_pins {
        lassign $pin x name
        if {![string match "lookup${index}_*" $name]} {
          continue
        }
        incr count
        if {$x < [$span xMin] || $x > [$span xMax]} {
          lappend problems "pin $name is not under u_slice$index"
        }
      }
      if {$count != 164} {
        lappend problems "lookup$index has $count pins, expected 164"
      }
    }
    if {[llength $problems] > $edge_problems} {
      append figure ", lookup ports not each under their slice"
    } else {
      append figure ", lookup0 to lookup3 under slices 0 to 3"
    }
  }
  show $problems
  target pin_edges [expr {[llength $problems] ? "FAIL" : "PASS"}] $figure
}

# Signal pin layers
if {"pin_layers" in $targets} {
  set problems {}
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  show $problems
  target pin_layers [expr {[llength $problems] || !$highest ? "FAIL" : "PASS"}] \
    "signal pins up to M$highest, limit $top_layer"
}

# Signal wires: the highest layer, the shapes on M7 and those on M1 to M4 over the sensor
if {[llength [wanted {wire_layers m7_reserve sensor_routing}]]} {
  set sensor [$block findInst u_sensor]
  if {$sensor ne "NULL"} {
    set site [$sensor getBBox]
  }
  set routed_nets 0
  set highest 0
  set high_shapes {}
  set m7_signal {}
  set over_sensor {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    incr routed_nets
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set levels [lrepeat 2 [[$shape getTechLayer] getRoutingLevel]]
        } elseif {[$shape getTechVia] ne "NULL"} {
          set levels [via_levels [$shape getTechVia]]
        } else {
          set levels [via_levels [$shape getVia]]
        }
        lassign $levels low high
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        set highest [expr {max($highest, $high)}]
        if {$high > $top_level} {
          lappend high_shapes [format "%s on M%d at %.3f %.3f um" [$net getName] $high \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
        if {$low <= 7 && $high >= 7} {
          lappend m7_signal [list $x1 $y1 $x2 $y2]
        }
        if {$sensor ne "NULL" && $low <= 4 && $x1 < [$site xMax] && $x2 > [$site xMin] \
          && $y1 < [$site yMax] && $y2 > [$site yMin]} {
          lappend over_sensor [format "%s on M%d at %.3f %.3f um" [$net getName] $low \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
      }
    }
  }
  if {!$routed_nets} {
    puts "No signal wires in $stage, so the targets on wires cannot be measured"
  }
}

# Signal wire layers
if {"wire_layers" in $targets} {
  if {!$routed_nets} {
    target wire_layers FAIL "no signal wires in $stage"
  } else {
    show $high_shapes
    target wire_layers [expr {[llength $high_shapes] ? "FAIL" : "PASS"}] \
      "$routed_nets nets routed up to M$highest, limit $top_layer"
  }
}

# M7 tracks kept free for the chip's mesh: blocked for routing over the whole height, and crossed by no
# wire, via or pin of any net
if {"m7_reserve" in $targets} {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    target m7_reserve FAIL "M7 has no single track pattern"
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set half [expr {[$m7 getWidth] / 2}]

    # Find the tracks that routing blockages cover from the south edge to the north edge
    array unset spans
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      set first [expr {max(0, -(-([$box xMin] + $half - $origin) / $step))}]
      set last [expr {min($count - 1, ([$box xMax] - $half - $origin) / $step)}]
      for {set index $first} {$index <= $last} {incr index} {
        lappend spans($index) [list [$box yMin] [$box yMax]]
      }
    }
    array unset blocked
    foreach index [array names spans] {
      set reach [$die yMin]
      foreach span [lsort -integer -index 0 $spans($index)] {
        lassign $span low high
        if {$low > $reach} {
          break
        }
        set reach [expr {max($reach, $high)}]
      }
      if {$reach >= [$die yMax]} {
        set blocked($index) 1
      }
    }

    # Collect every M7 shape with its net
    set boxes [lmap box $m7_signal {linsert $box 0 signal}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach shape [supply_shapes $net] {
        lassign $shape low high
        if {$low <= 7 && $high >= 7} {
          lappend boxes [list [$net getName] {*}[lrange $shape 2 end]]
        }
      }
    }

    # Mark the blocked tracks that a shape crosses, and sum the signal wire on them
    array unset used
    set crossings [dict create]
    set signal_length 0
    set blocked_length 0
    foreach box $boxes {
      lassign $box name x1 y1 x2 y2
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      if {$name eq "signal"} {
        incr signal_length $length
      }
      lassign [crossed_tracks $x1 $x2 $origin $step $count] first last
      set on_blocked 0
      for {set index $first} {$index <= $last} {incr index} {
        if {[info exists blocked($index)]} {
          set on_blocked 1
          if {![info exists used($index)]} {
            set used($index) 1
            dict lappend crossings $name [expr {($origin + $index * $step) / double($dbu)}]
          }
        }
      }
      if {$on_blocked && $name eq "signal"} {
        incr blocked_length $length
      }
    }

    set free [expr {[array size blocked] - [array size used]}]
    set verdict [expr {3 * $free >= $count ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      show [lmap {name xs} $crossings {format "%s wires cross %d blocked tracks, from x %.3f to %.3f um" \
        $name [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]}]
    }
    set figure [format "%d of %d M7 tracks free (%.1f%%, at least a third), %d blocked over the full height, %d of those crossed by wires, M7 signal wire %.1f um with %.1f um on blocked tracks" \
      $free $count [expr {100.0 * $free / $count}] [array size blocked] [array size used] \
      [expr {double($signal_length) / $dbu}] [expr {double($blocked_length) / $dbu}]]
    if {!$routed_nets} {
      append figure " (not routed)"
    }
    target m7_reserve $verdict $figure
  }
}

# SLVT share of the level's own cells, taps and fill left out
if {"slvt" in $targets} {
  set slvt_limit 32.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    target slvt FAIL "no cells"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    target slvt [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] \
      [format "%d of %d cells (%.1f%%), limit %.0f%%" $slvt $cells $share $slvt_limit]
  }
}

# Sensor
set sensor_targets [wanted {sensor_centre sensor_halo sensor_routing analog_supply}]
if {[llength $sensor_targets]} {
  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL"} {
    foreach name $sensor_targets {
      target $name FAIL "no instance u_sensor"
    }
    set sensor_targets {}
  }
}

# Sensor at the centre of the die
if {"sensor_centre" in $sensor_targets} {
  set offset_limit 1.0
  set box [$sensor getBBox]
  set dx [expr {(([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])) / 2.0 / $dbu}]
  set dy [expr {(([$box yMin] + [$box yMax]) - ([$die yMin] + [$die yMax])) / 2.0 / $dbu}]
  target sensor_centre [expr {abs($dx) <= $offset_limit && abs($dy) <= $offset_limit ? "PASS" : "FAIL"}] \
    [format "u_sensor %.2f um east and %.2f um north of the die's centre, limit %.0f um" $dx $dy $offset_limit]
}

# No instance within the sensor's halo
if {"sensor_halo" in $sensor_targets} {
  set box [$sensor getBBox]
  set halo [expr {round($sensor_halo * $dbu)}]
  set problems {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$other xMax] > [$box xMin] - $halo \
      && [$other yMin] < [$box yMax] + $halo && [$other yMax] > [$box yMin] - $halo} {
      lappend problems "[$inst getName] ([[$inst getMaster] getName]) lies in the halo"
    }
  }
  show $problems
  target sensor_halo [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    [format "instances within %.0f um of u_sensor: %d" $sensor_halo [llength $problems]]
}

# No signal wire or via on M1 to M4 over the sensor
if {"sensor_routing" in $sensor_targets} {
  if {!$routed_nets} {
    target sensor_routing FAIL "no signal wires in $stage"
  } else {
    show $over_sensor
    target sensor_routing [expr {[llength $over_sensor] ? "FAIL" : "PASS"}] \
      "signal shapes on M1 to M4 over u_sensor: [llength $over_sensor]"
  }
}

# Analog supply apart from the core supply: the sensor alone on VDDA and VSSA, and no analog shape touching
# a shape of another supply
if {"analog_supply" in $sensor_targets} {
  set connections {}
  set contacts {}
  set analog_shapes {}
  set nets_found 1
  foreach name {VDD VSS VDDA VSSA} {
    set supply($name) [$block findNet $name]
    if {$supply($name) eq "NULL"} {
      lappend connections "no net $name"
      set nets_found 0
    }
  }
  foreach name {VDDA VSSA} {
    set iterm [$sensor findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend connections "u_sensor/$name is not connected"
    } elseif {[[$iterm getNet] getName] ne $name} {
      lappend connections "u_sensor/$name is on [[$iterm getNet] getName]"
    }
    if {$supply($name) eq "NULL"} {
      continue
    }
    foreach other [$supply($name) getITerms] {
      if {[$other getInst] ne $sensor || [[$other getMTerm] getName] ne $name} {
        lappend connections "[[$other getInst] getName]/[[$other getMTerm] getName] is on $name"
      }
    }
    if {![llength [$supply($name) getBTerms]]} {
      lappend connections "$name has no pin"
    }
    set shapes($name) [supply_shapes $supply($name)]
    lappend analog_shapes {*}$shapes($name)
  }

  # Compare each analog shape with the shapes of the other supplies in the analog grid's area
  if {$nets_found && [llength $analog_shapes]} {
    set left [tcl::mathfunc::min {*}[lmap shape $analog_shapes {lindex $shape 2}]]
    set bottom [tcl::mathfunc::min {*}[lmap shape $analog_shapes {lindex $shape 3}]]
    set right [tcl::mathfunc::max {*}[lmap shape $analog_shapes {lindex $shape 4}]]
    set top [tcl::mathfunc::max {*}[lmap shape $analog_shapes {lindex $shape 5}]]
    foreach {analog others} {VDDA {VDD VSS VSSA} VSSA {VDD VSS}} {
      foreach other $others {
        foreach shape [supply_shapes $supply($other)] {
          lassign $shape low high x1 y1 x2 y2
          if {$x1 > $right || $x2 < $left || $y1 > $top || $y2 < $bottom} {
            continue
          }
          foreach mine $shapes($analog) {
            lassign $mine my_low my_high my_x1 my_y1 my_x2 my_y2
            if {$my_low <= $high && $low <= $my_high && $my_x1 <= $x2 && $x1 <= $my_x2 && $my_y1 <= $y2 && $y1 <= $my_y2} {
              lappend contacts [format "%s touches %s on M%d at %.3f %.3f um" $analog $other [expr {max($low, $my_low)}] \
                [expr {max($x1, $my_x1) / double($dbu)}] [expr {max($y1, $my_y1) / double($dbu)}]]
            }
          }
        }
      }
    }
  } else {
    lappend connections "no VDDA or VSSA shapes to compare"
  }
  show [concat $connections $contacts]
  target analog_supply [expr {[llength $connections] || [llength $contacts] ? "FAIL" : "PASS"}] \
    [format "%d VDDA and VSSA shapes, %d touching another supply, %d wrong connections" \
      [llength $analog_shapes] [llength $contacts] [llength $connections]]
}

# Spare clusters: a cluster's instances share the prefix spare_x<X>y<Y>_ of its seed in whole um
set spare_targets [wanted {spare_count spare_kinds spare_ties spare_dont_touch spare_clock spare_reach spare_keepout}]
if {[llength $spare_targets]} {
  set spare_gates {
    inv_x1 INVx1_ASAP7_75t_L inv_x3 INVx3_ASAP7_75t_L buf_x2 BUFx2_ASAP7_75t_L buf_x4 BUFx4_ASAP7_75t_L
    nand2_a NAND2x1_ASAP7_75t_L nand2_b NAND2x1_ASAP7_75t_L nor2_a NOR2x1_ASAP7_75t_L nor2_b NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x2_ASAP7_75t_L
  }
  set spare_holds {hold_a HB1xp67_ASAP7_75t_L hold_b HB4xp67_ASAP7_75t_L}
  set spare_ties {tie_lo TIELOx1_ASAP7_75t_L tie_lo_reg TIELOx1_ASAP7_75t_L tie_hi TIEHIx1_ASAP7_75t_L}
  # The tree builder and repair may size the registers and the clock gate, so only their kind is held
  set spare_free {reg {^SDFH} reg_cg {^SDFH} cg {^ICG}}
  set spare_fixed [concat $spare_gates $spare_holds $spare_ties]
  set spare_required [concat tie_lo tie_lo_reg reg [dict keys $spare_gates]]

  set clusters {}
  set spare_names {}
  set spare_area 0.0
  set spare_cells 0
  set level_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
      incr level_cells
    }
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(spare_x[0-9]+y[0-9]+_)(.+)$} $name -> prefix suffix]} {
      dict set clusters $prefix $suffix $inst
    } else {
      lappend spare_names "$name does not name its cluster"
    }
  }
  set cluster_count [dict size $clusters]
}

# Spare count and area
if {"spare_count" in $spare_targets} {
  set holding 0
  set gating 0
  dict for {prefix members} $clusters {
    incr holding [dict exists $members hold_a]
    incr gating [dict exists $members cg]
  }
  set figure [format "%d clusters (%d with hold buffers, %d with a clock gate), %d cells, %.1f um2, %.1f%% of %d placed cells (taps, fill and decap aside)" \
    $cluster_count $holding $gating $spare_cells $spare_area [expr {100.0 * $spare_cells / max(1, $level_cells)}] $level_cells]
  target spare_count [expr {$cluster_count ? "REPORT" : "FAIL"}] $figure
}

# Spare kinds: the cells every cluster has, the hold pair both or neither, the clock gate with its tie and
# register all or none
if {"spare_kinds" in $spare_targets} {
  set problems $spare_names
  dict for {prefix members} $clusters {
    foreach suffix $spare_required {
      if {![dict exists $members $suffix]} {
        lappend problems "$prefix has no $suffix"
      }
    }
    set holds [expr {[dict exists $members hold_a] + [dict exists $members hold_b]}]
    if {$holds == 1} {
      lappend problems "$prefix has one hold buffer of two"
    }
    set gated [expr {[dict exists $members tie_hi] + [dict exists $members cg] + [dict exists $members reg_cg]}]
    if {$gated == 1 || $gated == 2} {
      lappend problems "$prefix has $gated of tie_hi, cg and reg_cg"
    }
    dict for {suffix inst} $members {
      set master [[$inst getMaster] getName]
      if {[dict exists $spare_fixed $suffix]} {
        if {$master ne [dict get $spare_fixed $suffix]} {
          lappend problems "$prefix$suffix is a $master, expected [dict get $spare_fixed $suffix]"
        }
      } elseif {[dict exists $spare_free $suffix]} {
        if {![regexp [dict get $spare_free $suffix] $master]} {
          lappend problems "$prefix$suffix is a $master, expected [string trimleft [dict get $spare_free $suffix] ^]*"
        }
      } else {
        lappend problems "$prefix$suffix ($master) is no spare kind"
      }
    }
  }
  if {!$cluster_count} {
    lappend problems "no spare clusters"
  }
  show $problems
  target spare_kinds [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    "[llength $problems] problems in $cluster_count clusters"
}

# Spare ties: gate and hold buffer inputs on the cluster's tie_lo, registers' D, SI and SE and the clock
# gate's SE on its tie_lo_reg, the clock gate's ENA on its tie_hi, each net driven by its tie alone
if {"spare_ties" in $spare_targets} {
  set problems {}
  set tied 0
  dict for {prefix members} $clusters {
    foreach {tie pin} {tie_lo L tie_lo_reg L tie_hi H} {
      set tie_net($tie) NULL
      if {![dict exists $members $tie]} {
        continue
      }
      set net [[[dict get $members $tie] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend problems "$prefix$tie drives no net"
        continue
      }
      set drivers 0
      foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] ne "OUTPUT"}]
      }
      if {$drivers != 1} {
        lappend problems "net [$net getName] of $prefix$tie has $drivers drivers"
      }
      set tie_net($tie) $net
    }
    dict for {suffix inst} $members {
      if {[dict exists $spare_gates $suffix] || [dict exists $spare_holds $suffix]} {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName] tie_lo
          }
        }
      } elseif {$suffix in {reg reg_cg}} {
        set pins {D tie_lo_reg SI tie_lo_reg SE tie_lo_reg}
      } elseif {$suffix eq "cg"} {
        set pins {SE tie_lo_reg ENA tie_hi}
      } else {
        continue
      }
      foreach {pin tie} $pins {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$tie_net($tie) eq "NULL" || $net ne $tie_net($tie)} {
          lappend problems "$prefix$suffix/$pin is on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not on its cluster's $tie"
        } else {
          incr tied
        }
      }
    }
  }
  if {!$cluster_count} {
    lappend problems "no spare clusters"
  }
  show $problems
  target spare_ties [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    "$tied spare inputs on their cluster's ties, [llength $problems] problems"
}

# Spare dont_touch: set on gates, hold buffers, ties and tie nets, so that repair neither uses nor removes
# them, and clear on the registers and the clock gate, which the tree builder must be free to balance
if {"spare_dont_touch" in $spare_targets} {
  set problems {}
  set held 0
  set free 0
  dict for {prefix members} $clusters {
    dict for {suffix inst} $members {
      if {[dict exists $spare_free $suffix]} {
        if {[$inst isDoNotTouch]} {
          lappend problems "$prefix$suffix is dont_touch"
        } else {
          incr free
        }
      } elseif {![$inst isDoNotTouch]} {
        lappend problems "$prefix$suffix is not dont_touch"
      } else {
        incr held
      }
    }
    foreach {tie pin} {tie_lo L tie_lo_reg L tie_hi H} {
      if {![dict exists $members $tie]} {
        continue
      }
      set net [[[dict get $members $tie] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend problems "$prefix$tie drives no net"
      } elseif {![$net isDoNotTouch]} {
        lappend problems "net [$net getName] of $prefix$tie is not dont_touch"
      } else {
        incr held
      }
    }
  }
  if {!$cluster_count} {
    lappend problems "no spare clusters"
  }
  show $problems
  target spare_dont_touch [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    "$held cells and tie nets dont_touch, $free registers and clock gates free, [llength $problems] problems"
}

# Spare clocks: each register's and clock gate's clock traced back through the tree's buffers and inverters
# to a clock port of the level's functional constraints. The only clock gate on the way may be the
# cluster's own, in front of reg_cg.
if {"spare_clock" in $spare_targets} {
  set problems {}
  set clock_ports {}
  set constraints [file join [file dirname [info script]] .. constraints ${design}_func.sdc]
  if {[file readable $constraints]} {
    set stream [open $constraints]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([A-Za-z0-9_]+)\}?\]} $line -> port]} {
        lappend clock_ports $port
      }
    }
    close $stream
  }
  if {![llength $clock_ports]} {
    lappend problems "no create_clock on a port in $constraints"
  }
  set clocked {}
  dict for {prefix members} $clusters {
    foreach suffix {reg reg_cg cg} {
      if {![dict exists $members $suffix]} {
        continue
      }
      set gate_allowed [expr {$suffix eq "reg_cg" && [dict exists $members cg] ? [dict get $members cg] : ""}]
      set gate_passed 0
      set iterm [[dict get $members $suffix] findITerm CLK]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set port ""
      set problem ""
      for {set depth 0} {$depth < 64 && $net ne "NULL" && $port eq "" && $problem eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $clock_ports} {
            set port [$bterm getName]
          }
        }
        if {$port ne ""} {
          break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL"} {
          set problem "its clock net [$net getName] has no driver and no clock port"
          break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set net NULL
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
              set net [$pin getNet]
            }
          }
        } elseif {[string match ICG* $master] && $driver eq $gate_allowed && !$gate_passed} {
          set gate_passed 1
          set net [[$driver findITerm CLK] getNet]
        } else {
          set problem "its clock passes [$driver getName] ($master)"
        }
      }
      if {$problem eq "" && $port eq ""} {
        set problem "its clock reaches no clock port"
      }
      if {$problem eq "" && $gate_allowed ne "" && !$gate_passed} {
        set problem "its clock does not pass its cluster's cg"
      }
      if {$problem ne ""} {
        lappend problems "$prefix$suffix: $problem"
      } else {
        dict incr clocked [expr {$gate_passed ? "$port through its cluster's clock gate" : "$port"}]
      }
    }
  }
  if {!$cluster_count} {
    lappend problems "no spare clusters"
  }
  show $problems
  set figure [join [lmap {clock count} $clocked {format "%d on %s" $count $clock}] ", "]
  target spare_clock [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    "registers and clock gates: [expr {$figure eq {} ? {none} : $figure}], [llength $problems] problems"
}

# Spare reach: every placed register and logic gate within 25 um (Manhattan, centre to centre) of every cell
# of at least one cluster. Buffers, hold, clock and tie cells, taps, fill, decap and the spares are left out.
# A cluster's farthest cell from a point is found from the extremes of x + y and x - y over its cells, and
# clusters are kept in buckets of the limit's size, since only those with a cell in the 3 x 3 buckets
# around a cell can be within the limit of it.
if {"spare_reach" in $spare_targets} {
  set reach_limit 25.0
  set limit [expr {round($reach_limit * $dbu)}]
  set extremes {}
  array unset bucket
  dict for {prefix members} $clusters {
    set sums {}
    set differences {}
    dict for {suffix inst} $members {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sums [expr {$x + $y}]
      lappend differences [expr {$x - $y}]
      lappend bucket([expr {$x / $limit}],[expr {$y / $limit}]) $prefix
    }
    dict set extremes $prefix [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  foreach key [array names bucket] {
    set bucket($key) [lsort -unique $bucket($key)]
  }

  set checked 0
  set beyond {}
  set worst -1
  set measured [$block getInsts]
  if {!$cluster_count} {
    set measured {}
  }
  foreach inst $measured {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master isPad] || [$master isCover] \
      || [regexp {^(BUF|HB|ICG|TIE|TAP|FILL|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set column [expr {$x / $limit}]
    set row [expr {$y / $limit}]
    set candidates {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[info exists bucket([expr {$column + $dx}],[expr {$row + $dy}])]} {
          lappend candidates {*}$bucket([expr {$column + $dx}],[expr {$row + $dy}])
        }
      }
    }
    set best {}
    set nearest ""
    foreach scan [list [lsort -unique $candidates] [dict keys $extremes]] {
      foreach prefix $scan {
        lassign [dict get $extremes $prefix] sum_min sum_max difference_min difference_max
        set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest $prefix
        }
      }
      if {$best ne {} && $best <= $limit} {
        break
      }
    }
    if {$best > $limit} {
      lappend beyond [list $best [format "%s (%s) is %.2f um from the farthest cell of its nearest cluster %s" \
        [$inst getName] [$master getName] [expr {double($best) / $dbu}] $nearest]]
    }
    if {$best > $worst} {
      set worst $best
      set worst_figure [format "%s (%s) %.2f um from %s" [$inst getName] [$master getName] \
        [expr {double($best) / $dbu}] $nearest]
    }
  }
  if {!$cluster_count} {
    target spare_reach FAIL "no spare clusters"
  } elseif {!$checked} {
    target spare_reach FAIL "no placed registers or logic gates"
  } else {
    show [lmap entry [lsort -integer -decreasing -index 0 $beyond] {lindex $entry 1}]
    target spare_reach [expr {[llength $beyond] ? "FAIL" : "PASS"}] \
      [format "worst %s, limit %.0f um, %d of %d registers and logic gates beyond it" \
        $worst_figure $reach_limit [llength $beyond] $checked]
  }
}

# Spare keep-outs: no spare cell in a placement blockage, in a macro's row halo (the level's MACRO_ROWS_HALO_X
# and _Y from its flow settings) or in the sensor's halo
if {"spare_keepout" in $spare_targets} {
  set problems {}
  set settings {}
  set config [file join [file dirname [info script]] .. flow $design config.mk]
  set paths [list $config]
  if {[file readable $config]} {
    set stream [open $config]
    if {[regexp {\ninclude [^\n]*common/common.mk} [read $stream]]} {
      set paths [list [file join [file dirname $config] .. common common.mk] $config]
    }
    close $stream
  }
  foreach path $paths {
    if {![file readable $path]} {
      continue
    }
    set stream [open $path]
    foreach line [split [read $stream] \n] {
      if {[regexp {^export\s+(MACRO_ROWS_HALO_[XY])\s*\??=\s*([0-9.]+)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $stream
  }
  set areas {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend areas [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![dict exists $settings MACRO_ROWS_HALO_X] || ![dict exists $settings MACRO_ROWS_HALO_Y]} {
    lappend problems "no MACRO_ROWS_HALO_X and _Y in $config"
  } else {
    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend areas [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      }
    }
  }
  set sensor [$block findInst u_sensor]
  if {$sensor ne "NULL"} {
    set box [$sensor getBBox]
    set halo [expr {round($sensor_halo * $dbu)}]
    lappend areas [list "the sensor's halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set inside 0
  dict for {prefix members} $clusters {
    dict for {suffix inst} $members {
      set box [$inst getBBox]
      foreach area $areas {
        lassign $area what x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          lappend problems "$prefix$suffix lies in $what"
          incr inside
        }
      }
    }
  }
  if {!$cluster_count} {
    lappend problems "no spare clusters"
  }
  show $problems
  target spare_keepout [expr {[llength $problems] ? "FAIL" : "PASS"}] \
    [format "%d spare cells in %d blockages and halos (macro halo %s x %s um)" $inside [llength $areas] \
      [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : "?"}] \
      [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : "?"}]]
}

# Clock insertion delay and skew at the level's own registers at SS, only printed as the flow's stage
# summary gives them. Flat timing gives the figures across the levels.
if {"clock" in $targets} {
  set report [expr {[info exists ::env(CHECK_SUMMARY)] ? $::env(CHECK_SUMMARY) : ""}]
  if {$report eq "" || ![file readable $report]} {
    target clock FAIL "no stage summary '$report'"
  } else {
    set found 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+) ss: (\d+) registers, latency (\S+) to (\S+) ps, mean \S+ ps, spread (\S+) ps$} $line \
        -> clock registers early late spread]} {
        target "clock $clock" REPORT "insertion $early to $late ps, skew $spread ps at SS over $registers registers"
        incr found
      }
    }
    close $stream
    if {!$found} {
      target clock FAIL "no clock latency at SS in $report"
    }
  }
}

if {[info exists standalone]} {
  if {$target_failures} {
    puts "TARGETS FAIL: $target_failures failed"
    exit 1
  }
  puts "TARGETS PASS"
}
