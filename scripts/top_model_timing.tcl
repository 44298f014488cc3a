# Top timing model in a wrapper

set corner $::env(MODEL_CORNER)
set library_file $::env(MODEL_LIBRARY)
set flat_report $::env(MODEL_FLAT_REPORT)
set sdc_file $::env(MODEL_SDC)
set out $::env(MODEL_OUT)
set start [clock seconds]

proc say {text} {
  puts "top model $::corner: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

proc fail {text} {
  say "failed: $text"
  puts "top model $::corner: FAIL"
  exit 1
}

# Check the inputs
switch $corner {
  ss { set kit_corner SS }
  tt { set kit_corner TT }
  ff { set kit_corner FF }
  default { fail "corner '$corner' is not ss, tt or ff" }
}
set buffers $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
foreach file [list $buffers $library_file $flat_report $sdc_file] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $out

# Read the input drivers' cells first, so that times are in ps and loads in fF
say "reading $buffers"
read_liberty $buffers
say "reading $library_file"
read_liberty $library_file
set cell [sta::find_liberty_cell tlbi_top]
if {$cell eq "NULL"} {
  fail "$library_file has no cell tlbi_top"
}

# Write the wrapper from the model's own ports
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    fail "port $name of the model is $direction"
  }
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper $out/tlbi_top_wrapper.v
set stream [open $wrapper w]
puts $stream "module tlbi_top_wrapper ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  tlbi_top u_model (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
say "wrote $wrapper with [llength $connections] ports"
read_verilog $wrapper
link_design tlbi_top_wrapper

# Take the clock arrivals that the flat run's budgets counted from
set references {}
set stream [open $flat_report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^reference (\S+) early (\S+) late (\S+) pin (\S+)$} $line -> clock early late pin]} {
    dict set references $clock [list $early $late $pin]
  }
}
close $stream
foreach clock {clk hclk} {
  if {![dict exists $references $clock]} {
    fail "$flat_report gives no reference arrival for $clock"
  }
}

# Give each clock an outside twin, so that the budgets can count from the flat run's reference register
# while the model's clock pin sees the edge at the subsystem's pin
rename create_clock create_clock_at_source
proc create_clock {args} {
  set clock [create_clock_at_source {*}$args]
  set outside [lrange $args 0 end-1]
  set name [lsearch -exact $outside -name]
  if {$name < 0} {
    error "create_clock without -name: $args"
  }
  lset outside [expr {$name + 1}] "[lindex $outside [expr {$name + 1}]]_outside"
  create_clock_at_source {*}$outside
  return $clock
}
proc at_mean_arrival {clock} {
  return [list -clock ${clock}_outside]
}

# Read the functional constraints, less the helper that places the budgets and the commands that name the
# top's inner pins and cells, which the model does not have
set stream [open $sdc_file]
set text [read $stream]
close $stream
set command ""
set skipped {}
sta::redirect_string_begin
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string match "#*" $words]} {
    continue
  }
  if {[regexp {^source |get_pins|get_cells|get_lib_cells|typical_views} $words]} {
    lappend skipped [lindex [split $words "\n"] 0]
    continue
  }
  if {[catch {uplevel #0 $words} result]} {
    sta::redirect_string_end
    fail "constraints: $result in: [lindex [split $words "\n"] 0]"
  }
}
set log [sta::redirect_string_end]
rename create_clock {}
rename create_clock_at_source create_clock
set stream [open $out/constraints.log w]
puts -nonewline $stream $log
close $stream
set warnings [lsearch -all -inline -regexp [split $log "\n"] {^Warning}]
say "read $sdc_file, [llength $skipped] commands left out"
foreach words $skipped {
  say "left out: $words"
}
if {[llength $warnings]} {
  fail "constraints: [lindex $warnings 0]"
}

# Propagate the clocks to the model's pins
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Report the boundary slack of each port group. The flat run counts every setup path from the reference
# register's late arrival and every hold path from its early one, at launch and at capture alike, so each
# outside clock stands at the late arrival for setup and at the early one for hold.
source scripts/boundary_slack.tcl
close [open $out/boundary.rpt w]
close [open $out/boundary_paths.rpt w]
foreach {check arrival} {setup late hold early} {
  dict for {clock reference} $references {
    set outside [get_clocks -quiet ${clock}_outside]
    if {$outside ne ""} {
      set latency [lindex $reference [dict get {early 0 late 1} $arrival]]
      set_clock_latency -source $latency $outside
      say "$check: ${clock}_outside at $latency ps, the $arrival arrival of [lindex $reference 2]"
    }
  }
  write_boundary_slack $out/boundary.rpt $out/boundary_paths.rpt $check
}
say "boundary slack of [expr {[llength $port_groups] / 4}] port groups in $out/boundary.rpt"
puts "top model $corner: PASS"
