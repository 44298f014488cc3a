# Detailed route of an ECO round, in a session of its own, from the database that eco.tcl wrote after global
# routing. The router can stop on a pin with no access point (DRT-1231) on a net that the repair did not touch,
# whose old wire blocks the pin next to a moved cell. The session then notes the pin's instance and ends
# without a routed database, and the next session takes the wires off every net of each noted instance before
# it routes; the make recipe runs up to four. A route that started again in the session that had stopped
# left 2,032 violations in the top's run 036, since the router kept its first start's objects.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_drc.tcl]
load_design 5_eco_grt.odb 5_eco_grt.sdc

set block [ord::get_db_block]
set blocked_file $::env(RESULTS_DIR)/eco_route_blocked.txt
set blocked {}
if {[file exists $blocked_file]} {
  set channel [open $blocked_file]
  set blocked [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $blocked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "No instance $name, noted by an earlier route session"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 9603 "Took the wires off $cleared nets of $name, whose pin the router could not reach before"
}

# The error's own text is only its number, so keep the router's messages to read the pin's name.
# tee runs its command as a list, without substitution, so the list is built here.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
set route_log ""
set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[lsearch -exact $blocked $name] >= 0} {
    error "The router again could not reach $pin after its instance's wires were taken off: $message"
  }
  set channel [open $blocked_file a]
  puts $channel $name
  close $channel
  utl::warn FLW 9602 "No access point on $pin: the next route session takes the wires off its instance's nets"
} else {
  # The round ends only with a clean route
  set violations [route_violation_count $drc_report]
  if {$violations != 0} {
    error "FLW-9604: the ECO route ends with $violations violations, listed in $drc_report"
  }
  utl::info FLW 9605 "The ECO route ends with no violation"

  # Fill and connect the supplies again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Write the patched database. The final report extracts it and times it again.
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
