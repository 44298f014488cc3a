# Clock tree finish

source $::env(COMMON_DIR)/summary.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a clock buffer is fed from the clock port through buffers alone, with no clock gate above it
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Find the leaf buffers of the ungated tree, which drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
      if {[ungated $inst]} {
        lappend leaves $inst
      }
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 9502 "No leaf buffers found in the clock tree"
}

# Hang each memory on the register tree by a buffer of its own, beside the nearest leaf buffer.
# The new buffer shares the leaf's input net and master, so the memory is clocked with the registers around it.
set memories {}
foreach entry $::memory_clock_pins {
  dict lappend memories [lindex $entry 0] [lindex $entry 1]
}
set index 0
set memory_buffers {}
dict for {memory pins} $memories {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$memory findITerm $pin] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }

  # Place the buffer 3 um into the core from the pin, outside the row keep-out; legalizing moves it onto a row
  set box [$memory getBBox]
  set step [expr {round(3.0 * $dbu)}]
  set buffer_x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $step : [$box xMin] - 2 * $step}]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$index"]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  utl::info FLW 9503 [format "%s clocked from %s, %.1f um from its pins" [$memory getName] \
    [$nearest getName] [expr {double($distance) / $dbu}]]
  lappend memory_buffers [list $buffer $memory [lindex $pins 0]]
  incr index
}
global_connect

# Move each leaf buffer that stands over 10 um from the middle of its registers there, with the tree builder's
# dummy loads on its net. In the root with spare cells one leaf buffer and its dummy load stood west of a
# register file and its eight registers east of it, so its net crossed the register file and the registers'
# clock pins read 76.5 ps of slew at TT against 60 ps. The slice does not set CTS_CENTER_LEAVES.
if {[info exists ::env(CTS_CENTER_LEAVES)] && $::env(CTS_CENTER_LEAVES) eq "1"} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[$sink_inst getMaster] getName]]} {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      } elseif {[string match clkload* [$sink_inst getName]]} {
        lappend loads $sink_inst
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} {
      foreach cell [concat [list $inst] $loads] {
        $cell setLocation $x $y
      }
      incr moved
    }
  }
  utl::info FLW 9509 "Moved $moved leaf buffers to the middle of their registers"
}

# Order the scan chains by clock leaf
source $::env(COMMON_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# Time the tree as built, with the port budgets taken from the registers' mean arrival
set ::clock_tree_built 1
log_cmd read_sdc $::env(PARTITION_SDC)

# Size each memory's buffer so that the memory is clocked nearest the registers' mean at SS.
# A register file has two clock pins of 25 fF, which a leaf's master drives late.
set db [ord::get_db]
set mean [mean_clock_arrival clk ss]
foreach entry $memory_buffers {
  lassign $entry buffer memory pin
  set vertex [lindex [[get_pins "[$memory getName]/$pin"] vertices] 0]
  set best ""
  set best_offset 0
  foreach size {4 8 12 16f 24} {
    set master [$db findMaster BUFx${size}_ASAP7_75t_L]
    $buffer swapMaster $master
    sta::worst_slack_cmd max
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk ss]]
    set offset [expr {abs($arrival - $mean)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $master
      set best_offset $offset
    }
  }
  $buffer swapMaster $best
  utl::info FLW 9504 [format "%s: %s, %.1f ps from the mean at SS" [$buffer getName] [$best getName] $best_offset]
}
estimate_parasitics -placement
report_clock_summary

# Repair setup at SS and hold at SS and FF, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Write the summary and the worst paths
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_summary.rpt
tee -file $report -quiet report_stage_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
