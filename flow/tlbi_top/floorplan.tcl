# Top floorplan: partitions, sensor and pins

source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Return an instance by name, or stop
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9501 "Instance $name not found"
  }
  return $inst
}

# Return a master's width and height in um
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round down to the M5 track grid of 0.048 um, so partition pins stay on the top's tracks
proc on_track {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set slices [lmap index {0 1 2 3} {find_instance u_slice$index}]
set root [find_instance u_root]
set sensor [find_instance u_sensor]
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size $root] root_width root_height
lassign [master_size $sensor] sensor_width sensor_height

# Outline. The slices stand in a row on the south band, two pairs with a narrow channel in each pair and
# the spine between the pairs. The spine is the sensor with its halo and a little margin on each side.
set edge_margin 2.0
set channel 6.0
set sensor_halo 5.0
set spine [expr {$sensor_width + 2 * $sensor_halo + 4.0}]
set south_band 8.0

# The band under the root carries slice 1's and slice 2's north nets, and at 10 um its horizontal
# layers overflowed by one track at the root's two lower corners. Give it 11.8 um, within the 12 um
# channel limit, and take the difference from the strip above the root.
set root_gap 11.8
set north_strip 8.2
set width [expr {2 * $edge_margin + 4 * $slice_width + 2 * $channel + $spine}]
set height [expr {$south_band + $slice_height + $root_gap + $root_height + $north_strip}]
utl::info FLW 9502 [format "Derived outline %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.5 || abs($height - $die_height) > 0.5} {
  utl::error FLW 9503 [format "DIE_AREA must be 0 0 %.3f %.3f for these partitions" $width $height]
}

# Slices, all R0, west to east
set x $edge_margin
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name [$slice getName] -location [list [on_track $x] $south_band] -orientation R0
  set x [expr {$x + $slice_width + ($index == 1 ? $spine : $channel)}]
}

# Root at the middle of the north band, just above the slices
set root_x [on_track [expr {($die_width - $root_width) / 2.0}]]
set root_y [expr {$south_band + $slice_height + $root_gap}]
place_macro -macro_name [$root getName] -location [list $root_x $root_y] -orientation R0

# Sensor at the centre of the die
set sensor_x [on_track [expr {($die_width - $sensor_width) / 2.0}]]
set sensor_y [expr {round(($die_height - $sensor_height) / 2.0 / 0.27) * 0.27}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

foreach inst [concat $slices $root $sensor] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 9504 [format "%s at %.3f %.3f to %.3f %.3f" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Keep cells out of the sensor's halo
set halo_box [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
odb::dbBlockage_create $block {*}[lmap value $halo_box {expr {round($value * $dbu)}}]

# Lookup pins on the south edge, each under its slice's pin
foreach slice $slices index {0 1 2 3} {
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match lookup_* $pin]} {
      continue
    }
    set port "lookup$index[string range $pin 6 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 9505 "No top port $port for [$slice getName]/$pin"
    }
    set box [$iterm getBBox]
    set pin_x [expr {0.012 + round((([$box xMin] + [$box xMax]) / 2.0 / $dbu - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.24} \
      -force_to_die_boundary -placed_status
  }
}

# North edge, west to east: AHB-Lite above slice 0, then test, clocks and resets above slice 1,
# the command link over the root's own command pins, and the fill port east of them
set slice_centers [lmap slice $slices {
  set box [$slice getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
}]
set ahb [pin_list {hclk hresetn hsel htrans hwrite hsize hburst hprot haddr hwdata hready hreadyout hresp hrdata}]
place_edge_pins north $ahb [lindex $slice_centers 0] 0.288
set control [pin_list {scan_en test_mode scan_in scan_out ref_clk ref_rst_n rst_n clk}]
place_edge_pins north $control [lindex $slice_centers 1] 0.288
set command [pin_list {cmd_done_valid cmd_done_ready cmd_done_id cmd_valid cmd_ready cmd_data}]
# The command link is centred on the die's centre line, not on the root's middle. The root's x position is
# rounded to a track from its own width, which put the release 1.1 root's middle 0.024 um west of release
# 1.0's and its pins one M5 pitch west; the die's width is kept, so its centre line gives release 1.0's tracks.
place_edge_pins north $command [expr {$die_width / 2.0}] 0.288
set fill [pin_list {fill_valid fill_ready fill_slice fill_data}]
place_edge_pins north $fill [lindex $slice_centers 2] 0.288

# Every port must now be placed
foreach bterm [$block getBTerms] {
  set placed [lmap bpin [$bterm getBPins] {expr {[$bpin getPlacementStatus] ne "NONE"}}]
  if {![llength $placed] || 0 in $placed} {
    utl::error FLW 9506 "Port [$bterm getName] is not placed"
  }
}

# Open the scan flops' SE and SI, which synthesis ties low, and remove the tie cells that then drive nothing,
# before the flow gives every tied pin a tie cell of its own
set opened 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr opened
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 9507 "Opened $opened scan pins and removed $removed tie cells"

