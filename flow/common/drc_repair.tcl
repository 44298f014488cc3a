# Router marker repair on a routed level

# The router ends with no violation, but a fresh check can still mark a spot that its last pass left, as the
# checker of sign-off did on the root (Corner_Spacing on M3 between a clock leaf and a signal net). Take the
# wires off every signal net in a marker of the same check and let eco_route.tcl route them again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/drc_repair_markers.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file isfile $report]} {
  error "The check wrote no marker report"
}

# Read the signal nets out of the markers
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set markers 0
set nets {}
foreach line $lines {
  if {[regexp {^violation type: } $line]} {
    incr markers
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    # Split on spaces, not as a Tcl list, which would take the backslashes of escaped names away
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set nets $name 1
      }
    }
  } elseif {![regexp {^\s+bbox = \(} $line] && [string trim $line] ne ""} {
    error "Marker report $report: unparsed line: $line"
  }
}

# Take their wires off, with fill out of the way as in an ECO round
remove_fillers
global_route -start_incremental
set cleared 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "No net $name, named in a marker"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
utl::info FLW 9611 "$markers markers in a fresh check, wires taken off $cleared signal nets"

orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
