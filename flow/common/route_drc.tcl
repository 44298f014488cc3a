# Count the violations in a detailed router's DRC report (detailed_route -output_drc). Each violation is
# three lines: its type, its sources and its box. A missing report or any other line is an error, so that a
# report in another form is never read as clean.
proc route_violation_count {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "route DRC report $path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {[regexp {^violation type: \S} $line]} {
      incr count
    } elseif {![regexp {^\s+srcs: } $line] && ![regexp {^\s+bbox = \(} $line] && [string trim $line] ne ""} {
      error "route DRC report $path: unparsed line: $line"
    }
  }
  return $count
}

# Run on its own (the flow never sets ROUTE_DRC_REPORT): the exit code is 0 only for a report with no violation
if {[info exists ::env(ROUTE_DRC_REPORT)]} {
  if {[catch {route_violation_count $::env(ROUTE_DRC_REPORT)} count]} {
    puts "route DRC: FAIL: $count"
    exit 1
  }
  if {$count != 0} {
    puts "route DRC: FAIL: $count violations in $::env(ROUTE_DRC_REPORT)"
    exit 1
  }
  puts "route DRC: PASS: no violation in $::env(ROUTE_DRC_REPORT)"
  exit 0
}
