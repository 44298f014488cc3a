# Flat timing across the levels

# Read a setting from the environment, or take its default
proc parameter {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [parameter FLAT_OUT build/flat/${mode}_$corner]
set failures {}
set start [clock seconds]

proc say {text} {
  puts "flat timing $::mode $::corner: [expr {[clock seconds] - $::start}] s, $text"
  flush stdout
}

proc finish {} {
  foreach failure $::failures {
    say "failed: $failure"
  }
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts "flat timing $::mode $::corner: $verdict"
  exit [expr {$verdict eq "FAIL"}]
}

# Run a body with its report text, warnings included, held in a variable
proc captured {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $result
}

# Pick the warnings out of a report
proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
}

# Fail on a report's warnings, naming the first few
proc fail_on_warnings {what text} {
  set found [warnings $text]
  foreach warning [lrange $found 0 4] {
    lappend ::failures "$what: $warning"
  }
  if {[llength $found] > 5} {
    lappend ::failures "$what: [llength $found] warnings in all"
  }
}

# Take each level's netlist and parasitics from its sign-off output folder
set slice_dir [parameter FLAT_SLICE build/signoff/tlbi_slice]
set root_dir [parameter FLAT_ROOT build/signoff/tlbi_root]
set top_dir [parameter FLAT_TOP build/signoff/tlbi_top]
set sdc_files [parameter FLAT_SDC "constraints/tlbi_top_$mode.sdc constraints/tlbi_top_crossings.sdc"]

# List the corner's Liberty: the flow's WC_NLDM_LIB_FILES, TC_NLDM_LIB_FILES or BC_NLDM_LIB_FILES for LVT, RVT
# and SLVT, read first because the constraints are in their units (ps, fF), then the memories and the sensor
switch $corner {
  ss { set kit_corner SS }
  tt { set kit_corner TT }
  ff { set kit_corner FF }
  default {
    lappend failures "corner '$corner' is not ss, tt or ff"
    finish
  }
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $nldm/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
  lappend libraries $nldm/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  lappend libraries $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
}
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib views/thermal_droop_sensor_$corner.lib

# Check that every input is there before reading any
set netlists [list $slice_dir/layout/final.v $root_dir/layout/final.v $top_dir/layout/final.v]
set spef [string toupper $corner].spef
set parasitics [dict create \
  "" $top_dir/parasitics/$spef \
  u_slice0 $slice_dir/parasitics/$spef \
  u_slice1 $slice_dir/parasitics/$spef \
  u_slice2 $slice_dir/parasitics/$spef \
  u_slice3 $slice_dir/parasitics/$spef \
  u_root $root_dir/parasitics/$spef]
foreach file [concat $libraries $netlists [dict values $parasitics] $sdc_files] {
  if {![file isfile $file]} {
    lappend failures "missing $file"
  }
}
if {[llength $failures]} {
  finish
}

# Read the Liberty, keeping its warnings aside
file mkdir $out
say "reading [llength $libraries] Liberty files"
captured text {
  foreach library $libraries {
    read_liberty $library
  }
}
set stream [open $out/liberty.log w]
puts -nonewline $stream $text
close $stream
say "[llength [warnings $text]] Liberty warnings, kept in $out/liberty.log"

# Link the subsystem from the three netlists
captured text {
  foreach netlist $netlists {
    say "reading $netlist"
    read_verilog $netlist
  }
  link_design tlbi_top
}
set stream [open $out/link.log w]
puts -nonewline $stream $text
close $stream
say "linked tlbi_top: [sta::network_leaf_instance_count] leaf instances"

# Look for black boxes. A cell without a Liberty view and without connections is physical only (taps, fill).
set boxes {}
set physical {}
set macros {}
set clock_gates {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell ne "NULL"} {
    if {[string match ICG* [$cell name]]} {
      lappend clock_gates $instance
    } elseif {![string match *_ASAP7_75t_* [$cell name]]} {
      dict incr macros [$cell name]
    }
    continue
  }
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    dict lappend boxes [[$instance cell] name] [get_full_name $instance]
  } else {
    dict incr physical [[$instance cell] name]
  }
}
dict for {name count} $macros {
  say "macro $name: $count"
}
dict for {name count} $physical {
  say "physical only, no view: $name $count"
}
dict for {name instances} $boxes {
  lappend failures "black box $name: [llength $instances] instances, first [lindex $instances 0]"
}
if {[llength $failures]} {
  finish
}

# Read the parasitics, the top's first. A block's nets that leave through its ports join the
# top's network of the same net, and a later read of the top's file would replace them.
dict for {path file} $parasitics {
  say "reading $file[expr {$path eq {} ? {} : " at $path"}]"
  captured text {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
  fail_on_warnings parasitics $text
}

# Check the annotation. Drivers with no load, such as unused memory outputs and the tree's dummy loads, have no wire.
captured annotation {
  report_parasitic_annotation -report_unannotated
}
set stream [open $out/annotation.rpt w]
puts -nonewline $stream $annotation
close $stream
set unloaded 0
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "drivers" : "partial"}]
    continue
  }
  if {$section eq "partial" && [regexp {^  (\S+)} $line -> name]} {
    lappend unannotated "load $name"
    continue
  }
  if {$section ne "drivers" || ![regexp {^ (\S+)} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    lappend unannotated "driver $name (not found)"
    continue
  }
  set loaded 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  if {$loaded} {
    lappend unannotated "driver $name"
  } else {
    incr unloaded
  }
}
say "parasitics: [llength $unannotated] unannotated nets or loads, $unloaded drivers without load"
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] unannotated nets or loads, first [lindex $unannotated 0] (see $out/annotation.rpt)"
}

# Read the constraints, with the clock trees as built. Record every pin, cell and net that they name,
# to check below that they are ports and leaf pins.
proc record {command args} {
  set objects [uplevel 1 [linsert $args 0 flat_$command]]
  dict lappend ::named $command {*}$objects
  return $objects
}
set named {get_pins {} get_cells {} get_nets {}}
foreach command [dict keys $named] {
  rename $command flat_$command
  interp alias {} $command {} record $command
}
set ::clock_tree_built 1
foreach file $sdc_files {
  say "reading $file"
  captured text {
    source $file
  }
  fail_on_warnings constraints $text
}
foreach command [dict keys $named] {
  interp alias {} $command {}
  rename flat_$command $command
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/constraints.sdc
sta::worst_slack -max

# OpenSTA turns off a clock gate's rising arc when its SE or ENA pin is held at 1 (SE is, in shift mode),
# and leaves every register behind the gate unclocked. Release those pins to don't care so that the
# clock passes, and keep OpenSTA from warning about each of them. The port budgets were placed before
# this, from the mean arrival at the registers that were clocked then.
set held_open {}
foreach gate $clock_gates {
  foreach name {SE ENA} {
    set pin [$gate find_pin $name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
suppress_msg 1521
foreach pin $held_open {
  sta::set_logic_dc $pin
}
say "clock gates: [llength $clock_gates], [llength $held_open] enable pins held at 1 released"

# Check that the constraints name only ports and leaf pins. A partition's port is a module pin here,
# and is accepted only under case analysis that its own logic already holds.
set named_pins [lsort -unique [dict get $named get_pins]]
set held_pins 0
foreach pin $named_pins {
  if {![$pin is_hierarchical]} {
    continue
  }
  set value [sta::pin_case_logic_value $pin]
  if {$value eq "X"} {
    lappend failures "constraints name the module pin [get_full_name $pin]"
    continue
  }
  set held ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver]} {
      set held [sta::pin_sim_logic_value $other]
    }
  }
  $pins finish
  if {$held eq $value} {
    incr held_pins
  } else {
    lappend failures "case analysis $value on the module pin [get_full_name $pin], which its logic drives to '$held'"
  }
}
foreach instance [lsort -unique [dict get $named get_cells]] {
  if {![$instance is_leaf]} {
    lappend failures "constraints name the module [get_full_name $instance]"
  }
}
foreach net [lsort -unique [dict get $named get_nets]] {
  lappend failures "constraints name the net [get_full_name $net]"
}
say "constraints: [llength $named_pins] pins named, $held_pins of them module pins that their own logic holds"

# Report setup and hold
say "timing"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    lappend failures "$check: no timed path"
    continue
  }
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  say [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints, worst %s to %s" \
    $check $wns $tns $violations $startpoint $endpoint]
  if {$wns < 0} {
    lappend failures [format "%s slack %.1f ps at %s" $check $wns $endpoint]
  }
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}

# Name the level of a register: the partition instance it sits in, or the top
proc level {pin} {
  set instance [$pin instance]
  while {[$instance parent] ne [sta::top_instance]} {
    set instance [$instance parent]
  }
  return [expr {[$instance is_leaf] ? "top" : [get_full_name $instance]}]
}

# Check that every register sees a clock edge
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {!([get_property $pin arrival_max_rise] > -1e20)} {
    dict lappend unclocked [level $pin] [get_full_name $pin]
  }
}
dict for {level pins} $unclocked {
  lappend failures "$level: [llength $pins] registers see no clock edge, first [lindex $pins 0]"
}

# Tabulate the clock insertion delay at the registers of each level, as the late arrival of the rising edge.
# Keep each level's mean and each top register's arrival for the station offset check.
set level_means {}
set top_arrivals {}
set stream [open $out/clocks.rpt w]
puts $stream [format "%-10s %-8s %9s %8s %8s %8s %8s" level clock registers min mean max spread]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e20} {
      set level [level $pin]
      dict lappend arrivals $level $arrival
      if {$level eq "top"} {
        dict set top_arrivals [get_full_name [$pin instance]] [get_name $clock] [list $arrival [get_full_name $pin]]
      }
    }
  }
  foreach level [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $level]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set level_means $level [get_name $clock] $mean
    set row [format "%-10s %-8s %9d %8.1f %8.1f %8.1f %8.1f" \
      $level [get_name $clock] [llength $values] $least $mean $most [expr {$most - $least}]]
    puts $stream $row
    say "clock $row"
  }
  set falling [llength [all_registers -fall_clock $clock -clock_pins]]
  if {$falling} {
    say "clock [get_name $clock]: $falling registers on the falling edge are left out of the table"
  }
}
close $stream
report_clock_latency >> $out/clocks.rpt
report_clock_skew -setup >> $out/clocks.rpt
report_clock_skew -hold >> $out/clocks.rpt

# Check the station offset. A partition's outputs hold only 30 ps past the mean clock arrival at its registers, so
# a top register that captures one must be clocked at most FLAT_STATION_OFFSET ps after that mean. Registers on
# another clock capture through a crossing, which has no hold check, and are left out.
set station_limit [parameter FLAT_STATION_OFFSET 30]
set station_problems {}
if {![string is double -strict $station_limit]} {
  lappend station_problems "FLAT_STATION_OFFSET '$station_limit' is no number"
}
set stream [open $out/station_offset.rpt w]
puts $stream [format "%-10s %-8s %8s %8s  %s" partition clock mean offset register]
foreach partition [dict keys $parasitics] {
  if {$partition eq ""} {
    continue
  }
  set instance [sta::find_instance $partition]
  if {$instance eq "NULL" || [$instance is_leaf]} {
    lappend station_problems "$partition is no partition instance"
    continue
  }
  if {![dict exists $level_means $partition]} {
    lappend station_problems "$partition has no clocked registers"
    continue
  }
  set means [dict get $level_means $partition]

  # Find the top registers that the partition's outputs reach
  set outputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  $pins finish
  if {![llength $outputs]} {
    lappend station_problems "$partition has no output pins"
    continue
  }
  set capturing {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    if {![$endpoint is_top_level_port] && [level $endpoint] eq "top"} {
      dict set capturing [get_full_name [$endpoint instance]] 1
    }
  }

  # Measure each one's clock arrival against the partition's mean on the same clock
  set offsets {}
  set other 0
  foreach register [dict keys $capturing] {
    set measured 0
    if {[dict exists $top_arrivals $register]} {
      dict for {clock arrival} [dict get $top_arrivals $register] {
        if {[dict exists $means $clock]} {
          lassign $arrival time pin
          lappend offsets [list [expr {$time - [dict get $means $clock]}] $pin $clock]
          set measured 1
        }
      }
    }
    if {!$measured} {
      incr other
    }
  }
  set offsets [lsort -real -decreasing -index 0 $offsets]
  foreach row $offsets {
    lassign $row offset pin clock
    puts $stream [format "%-10s %-8s %8.1f %+8.1f  %s" $partition $clock [dict get $means $clock] $offset $pin]
  }
  if {![llength $offsets]} {
    say "station_offset $partition: [llength $outputs] outputs reach no top register on its clocks, $other on other clocks or edges"
    lappend station_problems "$partition: [llength $outputs] outputs reach no top register on its clocks"
    continue
  }
  lassign [lindex $offsets 0] worst pin clock
  say [format "station_offset %s: %d capturing registers, %d on other clocks or edges left out, worst %+.1f ps past the %s mean %.1f ps at %s" \
    $partition [llength $offsets] $other $worst $clock [dict get $means $clock] $pin]
  if {$worst > $station_limit} {
    set over 0
    foreach row $offsets {
      incr over [expr {[lindex $row 0] > $station_limit}]
    }
    lappend station_problems [format "%s: worst %+.1f ps at %s, %d of %d registers over the limit of %s ps" \
      $partition $worst $pin $over [llength $offsets] $station_limit]
  }
}
close $stream
foreach problem $station_problems {
  lappend failures "station_offset: $problem"
}
say "station_offset: [expr {[llength $station_problems] ? "FAIL" : "PASS"}]"

# Count the endpoints of each level with room for a metal-only fix: at least FLAT_ROOM_SETUP ps of setup
# slack in a run at SS, at least FLAT_ROOM_HOLD ps of hold slack in a run at FF
set room_check [dict get {ss setup tt {} ff hold} $corner]
if {$room_check ne ""} {
  set side [expr {$room_check eq "setup" ? "max" : "min"}]
  set threshold [parameter [expr {$room_check eq "setup" ? "FLAT_ROOM_SETUP" : "FLAT_ROOM_HOLD"}] \
    [expr {$room_check eq "setup" ? 50 : 20}]]
  set room {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      lappend failures "no $room_check slack for endpoint [get_full_name $pin]"
      break
    }
    set level [expr {[$pin is_top_level_port] ? "top" : [level $pin]}]
    dict incr room "$level total"
    if {$slack >= 1e20} {
      dict incr room "$level untimed"
    } elseif {$slack >= $threshold} {
      dict incr room "$level room"
    }
  }
  set stream [open $out/room.rpt w]
  puts $stream [format "%-10s %10s %10s %16s" level endpoints untimed "$room_check >= $threshold ps"]
  foreach level [lsort -unique [lmap key [dict keys $room] {lindex $key 0}]] {
    set counts [lmap kind {total untimed room} {expr {[dict exists $room "$level $kind"] ? [dict get $room "$level $kind"] : 0}}]
    set row [format "%-10s %10d %10d %16d" $level {*}$counts]
    puts $stream $row
    say "room $row"
  }
  close $stream
}

# Write the boundary slack of each port group and the clock arrivals that the budgets count from
source scripts/boundary_slack.tcl
close [open $out/boundary.rpt w]
close [open $out/boundary_paths.rpt w]
write_boundary_slack $out/boundary.rpt $out/boundary_paths.rpt {setup hold}
write_reference_arrivals $out/boundary.rpt
say "boundary slack of [expr {[llength $port_groups] / 4}] port groups in $out/boundary.rpt"

finish
