# Floorplan and scan check of a placed partition

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the flow settings as written by the flow's vars target
proc flow_settings {path} {
  set settings {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set env\(([A-Za-z0-9_]+)\) "(.*)"$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

# Follow a net through buffers and inverters to the pins and ports it reaches
proc reached_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Inputs from make
foreach name {CHECK_DESIGN CHECK_ODB CHECK_VARS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set design $::env(CHECK_DESIGN)
set settings [flow_settings $::env(CHECK_VARS)]

# A case may have loaded and changed the database already
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Checking $design in $::env(CHECK_ODB)"

# Targets of each partition
switch $design {
  tlbi_slice {
    set macro_master fakeram_256x64
    set macro_count 8
  }
  tlbi_root {
    set macro_master fakeregfile_128x64
    set macro_count 2
  }
  default {
    puts "FAIL: no targets for $design"
    exit 1
  }
}
set chain_count 2
set top_layer M6

# Macros: count, a core edge flush, pins facing the logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $macro_master]]
if {$found != $macro_count || [llength $macros] != $macro_count} {
  fail "[llength $macros] macros, expected $macro_count $macro_master"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set flush {}
  foreach {edge value limit} [list west [$box xMin] [$core xMin] east [$box xMax] [$core xMax] \
    south [$box yMin] [$core yMin] north [$box yMax] [$core yMax]] {
    if {abs($value - $limit) <= round(0.05 * $dbu)} {
      lappend flush $edge
    }
  }

  # The kit's memories have every signal pin on their west edge, which MY turns to the east
  set pins [expr {$orientation eq "MY" ? "east" : ($orientation eq "R0" ? "west" : "")}]
  if {$pins eq ""} {
    fail "macro $name is in $orientation, expected R0 or MY"
    continue
  }
  set facing_centre [expr {($pins eq "east") == (([$box xMin] + [$box xMax]) / 2.0 < $centre_x)}]
  if {$design eq "tlbi_slice"} {
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "west" : "east"}]
    if {$side ni $flush} {
      fail "macro $name is not flush with the $side core edge"
    }
    if {!$facing_centre} {
      fail "macro $name ($orientation) has its pins toward the $side edge"
    }
  } else {
    if {"north" ni $flush} {
      fail "macro $name is not flush with the north core edge"
    }
    if {!$facing_centre} {
      fail "macro $name ($orientation) has its pins away from the corridor between the halves"
    }
  }
  puts "macro $name $orientation at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], flush $flush, pins $pins"
}

# Slice: tag arrays above the data arrays of the same column
if {$design eq "tlbi_slice"} {
  foreach inst $macros {
    if {[regexp {u_tag([0-3])/} [$inst getName] -> way]} {
      dict set tag_y $way [[$inst getBBox] yMin]
    } elseif {[regexp {u_data([0-3])/} [$inst getName] -> way]} {
      dict set data_y $way [[$inst getBBox] yMax]
    }
  }
  foreach way {0 1 2 3} {
    if {![info exists tag_y] || ![dict exists $tag_y $way] || ![dict exists $data_y $way]} {
      fail "way $way has no tag or data array"
    } elseif {[dict get $tag_y $way] < [dict get $data_y $way]} {
      fail "tag array of way $way is below the data arrays"
    }
  }
}

# Root: the two halves on either side of the core's middle, at equal distance from it
if {$design eq "tlbi_root" && [llength $macros] == 2} {
  lassign [lmap inst $macros {$inst getBBox}] first second
  set west_gap [expr {$centre_x - min([$first xMax], [$second xMax])}]
  set east_gap [expr {max([$first xMin], [$second xMin]) - $centre_x}]
  if {$west_gap <= 0 || $east_gap <= 0 || abs($west_gap - $east_gap) > round(0.1 * $dbu)} {
    fail [format "the register files stand %.2f and %.2f um west and east of the core's middle" \
      [expr {$west_gap / double($dbu)}] [expr {$east_gap / double($dbu)}]]
  } else {
    puts [format "ok: register files on either side of a %.2f um corridor" [expr {($west_gap + $east_gap) / double($dbu)}]]
  }
}

# Keep-outs: no standard cell within the row halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x \
      && [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {!$intruders} {
  puts "ok: macro keep-outs are clear"
}

# Layers: the flow's top layer, supply pins on it
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], expected $top_layer"
} else {
  puts "ok: routing layers up to $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    fail "no $net pin"
  }
}

# Scan: every flop a scan flop, chains from scan_in to scan_out. Spare registers (spare_* scan flops) stay off
# the chains with SI and SE tied low, so that the chains and shift timing are those of the logic alone.
set scan_flops {}
set spare_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    lappend spare_registers $inst
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}
set spare_names [lmap inst $spare_registers {$inst getName}]
set scan_en [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [reached_loads $scan_en] {
  if {[lindex $load 0] eq "pin" && [[[lindex $load 1] getMTerm] getName] eq "SE"} {
    dict set enabled [[[lindex $load 1] getInst] getName] 1
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    set ends 0
    foreach load [reached_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set ends 1
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {$ends && ![llength $next]} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $length flops at [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {$name in $spare_names} {
      fail "chain $chain passes the spare register $name after $length flops"
      break
    }
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain reaches $name twice or a flop of another chain"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    if {![dict exists $enabled $name]} {
      fail "$name has no scan_en on SE"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {(^|[./])stage1(_reg)?($|[$.\[])} [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  puts "chain $chain: $length flops"
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  fail "$loose scan flops are on no chain"
}
if {[dict size $scan_flops] == 0} {
  fail "no scan flops"
}

# Spare registers: SI and SE driven by a tie-low cell, SE not reached from scan_en
foreach inst $spare_registers {
  set name [$inst getName]
  if {[dict exists $enabled $name]} {
    fail "spare register $name has scan_en on SE"
    continue
  }
  foreach pin {SI SE} {
    set net [[$inst findITerm $pin] getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tie [[$iterm getInst] getName]
        }
      }
    }
    if {$tie eq ""} {
      fail "spare register $name has $pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not tied low"
    }
  }
}
puts [format "%d scan flops on %d chains, %d spare registers off them" \
  [expr {[dict size $scan_flops] - $loose}] $chain_count [llength $spare_registers]]

# Utilization, pin edges and pin layers, measured as on the final layout
set targets {utilization pin_edges pin_layers}
source [file join [file dirname [info script]] check_targets.tcl]
incr failures $target_failures

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
