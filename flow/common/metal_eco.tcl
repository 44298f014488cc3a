# Metal-only change on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]

# The edit step starts from the level's final database, copied into the variant as 5_route. The timing step
# reads the variant's own final database once the final report has extracted it.
set step $::env(CHANGE_STEP)
if {$step eq "edit"} {
  load_design 5_route.odb 5_route.sdc
} elseif {$step eq "timing"} {
  load_design 6_final.odb 6_final.sdc
} else {
  utl::error FLW 9921 "CHANGE_STEP is edit or timing, not $step"
}

# Time against the port budgets at the tree's mean arrival, as the ECO rounds do
set ::clock_tree_built 1
if {[info exists ::env(TOP_SDC)]} {
  log_cmd read_sdc $::env(TOP_SDC)
} else {
  log_cmd read_sdc $::env(PARTITION_SDC)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHANGE_SPEF)
}

# Worst setup slack at SS and hold slack at FF through a net, in ps
proc change_slack {net} {
  set figures {}
  foreach {side scene} {max ss min ff} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $scene]
    if {[llength $paths] == 0} {
      lappend figures none
    } else {
      lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  return $figures
}

set block [ord::get_db_block]
set nets_file $::env(RESULTS_DIR)/metal_eco_nets.txt

# Timing step: the nets that the edit step changed, as routed and extracted
if {$step eq "timing"} {
  set channel [open $nets_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 9922 "No net $name in the changed database"
    }
    lassign [change_slack $name] setup hold
    utl::info FLW 9923 "After the change, through $name: setup $setup ps at SS, hold $hold ps at FF"
  }
  exit
}

# Name lookups for the edit list. Instance names can hold slashes, so a pin's name ends at the last one.
proc change_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9924 "No instance $name"
  }
  return $inst
}
proc change_pin {name} {
  set split [string last / $name]
  if {$split < 1} {
    utl::error FLW 9925 "No pin $name: a pin is named as its instance, a slash and the pin"
  }
  set inst [change_instance [string range $name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 9925 "No pin $name"
  }
  return $iterm
}
proc change_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 9926 "No net $name"
  }
  return $net
}

# Edit list commands. Each checks its names and notes the edit, and the edits are made once the whole list
# has been read, so that a wrong name stops the stage before anything changes.
set ::change_edits {}
proc spare_insert_pair {net loads first second} {
  change_net $net
  foreach name [list $first $second] {
    if {![regexp {^spare_x\d+y\d+_} $name] || ![string match INV* [[[change_instance $name] getMaster] getName]]} {
      utl::error FLW 9927 "$name is not a spare inverter"
    }
  }
  if {$loads ne "all"} {
    foreach load $loads {
      set load_net [[change_pin $load] getNet]
      if {$load_net eq "NULL" || [$load_net getName] ne $net} {
        utl::error FLW 9928 "$load is not on $net"
      }
    }
  }
  lappend ::change_edits [list pair $net $loads $first $second]
}
proc change_connect {pin net} {
  change_pin $pin
  lappend ::change_edits [list connect $pin $net]
}
proc change_disconnect {pin} {
  if {[[change_pin $pin] getNet] eq "NULL"} {
    utl::error FLW 9929 "$pin is on no net"
  }
  lappend ::change_edits [list disconnect $pin]
}

# Read the edit list. A variant that takes a changed partition's views alone has none.
set edits $::env(CHANGE_EDITS)
if {$edits ne ""} {
  puts "Reading the edit list $edits"
  source $edits
}
utl::info FLW 9930 "[llength $::change_edits] edits in [expr {$edits eq "" ? "no edit list" : $edits}]"

# Note every instance's master and place, to show afterwards that nothing moved, changed or went
proc instance_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [instance_state $inst]
}

# A spare cluster's tie nets are those that a tie cell drives
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Slack through the nets that the edits name, before any change
set named {}
foreach edit $::change_edits {
  switch [lindex $edit 0] {
    pair {set name [lindex $edit 1]}
    connect {set name [lindex $edit 2]}
    disconnect {set name [[[change_pin [lindex $edit 1]] getNet] getName]}
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![tie_net $net]} {
    dict set named $name 1
  }
}
foreach name [dict keys $named] {
  lassign [change_slack $name] setup hold
  utl::info FLW 9931 "Before the change, through $name: setup $setup ps at SS, hold $hold ps at FF"
}

# A spare comes off its tie nets when an edit first uses it. Its tie nets lose their dont_touch only while
# they are changed, because the rest of the cluster stays on them.
set ::touched {}
set ::spares {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc use_spare {inst} {
  set name [$inst getName]
  if {![regexp {^spare_x\d+y\d+_} $name] || [dict exists $::spares $name]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 9932 "$name/[[$iterm getMTerm] getName] already drives [[$iterm getNet] getName]"
    }
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [tie_net $net]} {
      $net setDoNotTouch 0
      $iterm disconnect
      touch $net
    }
  }
  dict set ::spares $name $inst
}

# Join a pin to a net, made if it is new
proc join_pin {iterm name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "New net $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 9933 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on\
      [[$iterm getNet] getName]: disconnect it first"
  }
  if {[tie_net $net]} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  touch $net
}

# Make the edits, with the router noting every net whose pins change
if {[llength $::change_edits]} {
  global_route -start_incremental
}
foreach edit $::change_edits {
  switch [lindex $edit 0] {
    pair {
      lassign $edit kind name loads first second
      set net [change_net $name]
      set first [change_instance $first]
      set second [change_instance $second]
      if {$loads eq "all"} {
        set load_pins [lmap iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set iterm
        }]
      } else {
        set load_pins [lmap load $loads {change_pin $load}]
      }
      use_spare $first
      use_spare $second
      set first_out "[$first getName]_y"
      set second_out "[$second getName]_y"
      join_pin [$first findITerm A] $name
      join_pin [$first findITerm Y] $first_out
      join_pin [$second findITerm A] $first_out
      join_pin [$second findITerm Y] $second_out
      foreach iterm $load_pins {
        $iterm disconnect
        join_pin $iterm $second_out
      }
      puts "Inverter pair [$first getName], [$second getName] on $name before [llength $load_pins] loads"
    }
    connect {
      lassign $edit kind pin name
      set iterm [change_pin $pin]
      use_spare [$iterm getInst]
      join_pin $iterm $name
    }
    disconnect {
      lassign $edit kind pin
      set iterm [change_pin $pin]
      use_spare [$iterm getInst]
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# Every input of a used spare must be driven, and every output must reach a load
dict for {name inst} $::spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin $name/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      utl::error FLW 9934 "$pin is left open: connect it to a signal or to a tie net"
    }
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        utl::error FLW 9935 "$pin is left open"
      }
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
      if {$loads == 0} {
        utl::error FLW 9936 "$pin drives [$net getName], which has no load"
      }
    }
  }
}

# Keep dont_touch on tie nets that still hold spares
dict for {name net} $::touched {
  if {[tie_net $net] && [llength [$net getITerms]] > 1} {
    $net setDoNotTouch 1
  }
}

# Nothing may move, change or go: the change is in metal alone
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
    puts "Changed instance $name: [instance_state $inst]"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $instances_before]} {
  utl::error FLW 9937 "$moved instances changed, and [llength [$block getInsts]] stand where\
    [dict size $instances_before] stood: the change must be in metal alone"
}

# Take the wires off the touched nets alone
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 9938 "Spares used: [dict size $::spares] ([lsort [dict keys $::spares]])"
utl::info FLW 9939 "Nets rerouted: [dict size $::touched] ([lsort [dict keys $::touched]])"

# Keep the signal nets for the timing step
set channel [open $nets_file w]
foreach name [lsort [dict keys $::touched]] {
  if {![tie_net [dict get $::touched $name]]} {
    puts $channel $name
  }
}
close $channel

if {[llength $::change_edits]} {
  global_route -end_incremental
}

# Detailed routing runs in sessions of its own (eco_route.tcl). With nothing to route, the start is the result.
if {[dict size $::touched] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::info FLW 9940 "No net changed: the start database is written as the result"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco_grt.sdc
}
utl::info FLW 9941 "Edit step done in [expr {[clock seconds] - $started}] s"
