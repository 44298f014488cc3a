# Router marker repair on a routed level

# The router ends with no violation, but a fresh check can still mark a spot that its last pass left, as the
# checker of sign-off did on the root (Corner_Spacing on M3 between the CLK and SE access of one register).
# Take the wires off every signal net in a marker of the same check and let eco_route.tcl route them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/drc_repair_markers.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file isfile $report]} {
  error "The check wrote no marker report"
}

# Read the markers: their signal nets and boxes
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set markers {}
set sources {}
foreach line $lines {
  if {[regexp {^violation type: } $line]} {
    set sources {}
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> text]} {
    # Split on spaces, not as a Tcl list, which would take the backslashes of escaped names away
    set sources {}
    foreach source [regexp -all -inline {\S+} $text] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $sources [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  } elseif {[string trim $line] ne ""} {
    error "Marker report $report: unparsed line: $line"
  }
}

# Find a net by the name that the report gives
proc marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "No net $name, named in a marker"
  }
  return $net
}

# Note each instance's place, to find what legalizing moves
set dbu [$block getDbUnitsPerMicron]
proc instance_state {inst} {
  return "[$inst getLocation] [$inst getOrient]"
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Where the two nets of a marker reach pins of one cell within 1 um of it, the router draws the same access
# again, so move that cell one site east and let legalizing settle its neighbours
remove_fillers
global_route -start_incremental
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set nudged 0
set nets {}
foreach marker $markers {
  lassign $marker names x y
  set marker_nets [lmap name $names {marker_net $name}]
  foreach net $marker_nets {
    dict set nets [$net getName] $net
  }
  if {[llength $marker_nets] != 2} {
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach iterm [[lindex $marker_nets 0] getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[$box xMin] > $x + $dbu || [$box xMax] < $x - $dbu || [$box yMin] > $y + $dbu || [$box yMax] < $y - $dbu} {
      continue
    }
    set shared 0
    foreach other [$inst getITerms] {
      if {[$other getNet] eq [lindex $marker_nets 1]} {
        set shared 1
      }
    }
    if {$shared && ![$inst isFixed]} {
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $site}] $inst_y
      utl::info FLW 9612 "Moved [$inst getName] one site east, off a marker between two of its pins"
      incr nudged
      break
    }
  }
}
detailed_placement
check_placement -verbose

# Take the wires off every signal net in a marker or on a cell that moved
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [instance_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set cleared 0
dict for {name net} $nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
utl::info FLW 9611 "[llength $markers] markers in a fresh check, $nudged cells moved off them, wires taken off $cleared signal nets"

orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
