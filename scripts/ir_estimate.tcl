# Top static IR estimate

# Memory power for IR, and the planned size of each partition's own logic
set memory_watts {fakeram_256x64 0.004 fakeregfile_128x64 0.002}
set partitions {tlbi_slice {memories {fakeram_256x64 8} cells 22000} tlbi_root {memories {fakeregfile_128x64 2} cells 19000}}
set sensor_amps 0.0015
set pad_um 16.0
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out

puts "Reading $::env(IR_ODB)"
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Return a net's strap boxes on a layer, in DBU
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Bump sites: a lattice fixed to the die's south-west corner, 40 um apart in x and 20 um in y, with the rails
# alternating, so that the chip's bumps stay where release 1.0 put them whatever the die's height. The analog
# rails take the two sites of the row nearest the sensor's centre on either side of the die's centre line,
# each the site of its own digital twin.
set lattice_x 35.184
set lattice_y 16.685
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set centre_x [expr {$die_width / 2.0}]
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 9803 "Instance u_sensor not found"
}
set sensor_box [$sensor getBBox]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set analog_row [expr {round(($sensor_y - $lattice_y) / 20.0)}]
set sites {}
for {set column 0} {$lattice_x + 40.0 * $column <= $die_width} {incr column} {
  set x [expr {$lattice_x + 40.0 * $column}]
  for {set row 0} {$lattice_y + 20.0 * $row <= $die_height} {incr row} {
    set y [expr {$lattice_y + 20.0 * $row}]
    set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    if {$row == $analog_row && abs($x - $centre_x) < 20.5} {
      set rail ${rail}A
    }
    dict lappend sites $rail [list $x $y]
  }
}
foreach rail {VDDA VSSA} {
  if {![dict exists $sites $rail] || [llength [dict get $sites $rail]] != 1} {
    utl::error FLW 9804 "Expected one $rail site in the row at [expr {$lattice_y + 20.0 * $analog_row}] um"
  }
  puts "$rail pad at [dict get $sites $rail]"
}

# Feed each rail at the crossings of its M9 and M8 straps under each of its pads
set toml [open $out/sources.toml w]
set half [expr {round($pad_um / 2.0 * $dbu)}]
dict for {rail points} $sites {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    utl::error FLW 9801 "No net $rail"
  }
  set columns [strap_boxes $net M9]
  set rows [strap_boxes $net M8]
  set feeds {}
  set lines {}
  foreach point $points {
    lassign [lmap value $point {expr {round($value * $dbu)}}] x y
    set under {}
    foreach column $columns {
      lassign $column column_x1 column_y1 column_x2 column_y2
      foreach row $rows {
        lassign $row row_x1 row_y1 row_x2 row_y2
        set feed_x [expr {($column_x1 + $column_x2) / 2}]
        set feed_y [expr {($row_y1 + $row_y2) / 2}]
        if {abs($feed_x - $x) <= $half && abs($feed_y - $y) <= $half
            && $feed_y >= $column_y1 && $feed_y <= $column_y2 && $feed_x >= $row_x1 && $feed_x <= $row_x2} {
          lappend under [list $feed_x $feed_y]
        }
      }
    }
    set under [lsort -unique $under]
    if {[llength $under]} {
      lappend lines "  [join [lmap feed $under {format {["M9", %.3f, %.3f]} {*}[lmap value $feed {expr {double($value) / $dbu}}]}] {, }],"
    }
    lappend feeds {*}$under
  }
  if {![llength $feeds]} {
    utl::error FLW 9802 "No strap crossings of $rail under its [llength $points] pads"
  }
  puts "$rail: [llength $points] pads, [llength $feeds] feed points"
  puts $toml "sources.$rail = \["
  puts $toml [join $lines \n]
  puts $toml "\]"

  # The solver feeds a net from its pins, and takes one shape from each. So the supply pins give way to the
  # bump model, and each feed point becomes a small pin of its own on M9.
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [odb::dbBTerm_create $net ${rail}_bumps]
  $port setIoType INOUT
  foreach feed $feeds {
    lassign $feed x y
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]
    $pin setPlacementStatus FIRM
  }
}
close $toml

# Read the typical libraries only once the bump pins are in, because the timer must see them from the start
puts "Reading the typical libraries"
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(IR_LIBS)] {
  read_liberty $library
}
read_sdc $::env(IR_SDC)

# The kit gives M8 and M9 no resistance. Take M7's, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet
}
puts [format "M8 and M9 at %.3f ohm a square" $sheet]

# Power of the top's own cells at the default activity, and its mean for one cell
set own_watts 0.0
set own_cells 0
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set own_watts [expr {$own_watts + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  incr own_cells
}
set cell_watts [expr {$own_watts / $own_cells}]
puts [format "Top: %d cells, %.2f mW, %.3f uW a cell" $own_cells [expr {$own_watts * 1e3}] [expr {$cell_watts * 1e6}]]

# Each partition draws its memories' power and its planned cells at the top's mean
set total $own_watts
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partitions $master]} {
    continue
  }
  set watts [expr {[dict get $partitions $master cells] * $cell_watts}]
  dict for {memory count} [dict get $partitions $master memories] {
    set watts [expr {$watts + $count * [dict get $memory_watts $memory]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  puts [format "%s: %.2f mW" [$inst getName] [expr {$watts * 1e3}]]
}
puts [format "Total %.1f mW, %.2f W/mm2" [expr {$total * 1e3}] [expr {$total / ([$die dx] / double($dbu)) / ([$die dy] / double($dbu)) * 1e6}]]
set_pdnsim_inst_power -inst u_sensor -power [expr {$sensor_amps * $supply}]

# Solve each rail, or those named in IR_NETS
set results {}
set rails [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : [dict keys $sites]}]
foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {[string match VSS* $rail] ? 0.0 : $supply}]
  analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
  set worst 0.0
  set stream [open $out/$rail.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {[string match VSS* $rail] ? $voltage : $supply - $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  dict set results $rail $worst
}

puts ""
puts "Static IR estimate"
dict for {rail worst} $results {
  puts [format "%-5s %6.2f mV  %5.2f%% of %.2f V" $rail [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
}
