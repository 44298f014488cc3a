# Top timing model against flat timing

# Read the guard bands that the integration notes give the chip
source [file join [file dirname [info script]] .. flow tlbi_top model_margins.tcl]

lassign $argv flat_ss flat_tt flat_ff model_ss model_tt model_ff table
set failures {}

proc say {text} {
  puts "top model compare: $text"
  flush stdout
}

# Read a boundary report into {group direction check} -> {slack ports}, failing on any other line
proc read_report {file} {
  if {![file isfile $file]} {
    lappend ::failures "missing $file"
    return {}
  }
  set figures {}
  set stream [open $file]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    if {$line eq "" || [string match "reference *" $line]} {
      continue
    }
    if {[regexp {^slack (\S+) (inputs|outputs) (setup|hold) (-?[0-9.]+|none) ports (\d+)( from \S+ to \S+)?$} $line \
        -> group direction check slack ports]} {
      dict set figures [list $group $direction $check] [list $slack $ports]
      continue
    }
    if {[regexp {^unmatched (\S+) (\S+) (\S+)$} $line -> group direction pattern]} {
      lappend ::failures "$file: no port matches $pattern of the $group $direction"
      continue
    }
    lappend ::failures "$file line $number not understood: $line"
  }
  close $stream
  return $figures
}

set flat [dict create ss [read_report $flat_ss] tt [read_report $flat_tt] ff [read_report $flat_ff]]
set model [dict create ss [read_report $model_ss] tt [read_report $model_tt] ff [read_report $model_ff]]
set margins [dict create ss $model_margin_ps ff $model_margin_ps tt $typical_margin_ps]

# Take the groups from the script that wrote the reports
source [file join [file dirname [info script]] boundary_slack.tcl]

# Compare setup at SS, hold at FF and both at TT, group by group
set rows {}
foreach {group clock inputs outputs} $port_groups {
  foreach direction {inputs outputs} {
    foreach {check corner} {setup ss hold ff setup tt hold tt} {
      set key [list $group $direction $check]
      set row [list $group $direction $check $corner]
      set missing {}
      foreach {source figures} [list flat [dict get $flat $corner] model [dict get $model $corner]] {
        if {![dict exists $figures $key]} {
          lappend missing "$source has no line"
        } elseif {[lindex [dict get $figures $key] 0] eq "none"} {
          lappend missing "$source has no path"
        }
      }
      if {[llength $missing]} {
        lappend failures "$group $direction $check at $corner: [join $missing {, }]"
        lappend rows [concat $row - - - "not compared"]
        continue
      }
      lassign [dict get $flat $corner $key] flat_slack flat_ports
      lassign [dict get $model $corner $key] model_slack model_ports
      if {$flat_ports != $model_ports} {
        lappend failures "$group $direction $check at $corner: $flat_ports ports flat, $model_ports in the model"
      }
      set difference [expr {$model_slack - $flat_slack}]
      set margin [dict get $margins $corner $group $direction $check]
      set verdict ok
      if {$difference > $margin} {
        set verdict optimistic
        lappend failures [format "%s %s %s at %s: the model reads %.1f ps, flat timing %.1f ps, %.1f ps optimistic against a %s ps guard band" \
          $group $direction $check $corner $model_slack $flat_slack $difference $margin]
      }
      lappend rows [concat $row [format %.1f $flat_slack] [format %.1f $model_slack] [format %+.1f $difference] $verdict]
    }
  }
}

# Print the table and keep a copy
set lines [list [format "%-16s %-9s %-6s %-6s %9s %9s %10s  %s" group direction check corner "flat ps" "model ps" "model-flat" verdict]]
foreach row $rows {
  lappend lines [format "%-16s %-9s %-6s %-6s %9s %9s %10s  %s" {*}$row]
}
foreach line $lines {
  say $line
}
set stream [open $table w]
puts $stream [join $lines "\n"]
close $stream

foreach failure $failures {
  say "failed: $failure"
}
say "[llength $rows] rows, [llength $failures] failures"
if {[llength $failures]} {
  say FAIL
  exit 1
}
say PASS
