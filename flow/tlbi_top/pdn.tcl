# Top power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_sensor$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_sensor$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# Keep the sensor's analog supply clear of the core grid. Its VDDA and VSSA pins are M6 rails across its
# upper half. They take the two bump sites of the lattice row nearest its centre, 20 um either side of the
# die's centre line, and run on M9 columns under those pads, M8 rows through them and M7 columns down to the
# pins. The core straps are cut around these stripes and off the sensor's M5 and M6 here, and analog.tcl
# draws the analog grid into the gaps once the core grid is built.
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 9901 "Instance u_sensor not found"
}
set sensor_box [$sensor getBBox]
set sensor_x [expr {double([$sensor_box xMin]) / $dbu}]
set sensor_y [expr {double([$sensor_box yMin]) / $dbu}]
set sensor_width [expr {double([$sensor_box getDX]) / $dbu}]
set sensor_height [expr {double([$sensor_box getDY]) / $dbu}]

# Put the M7 columns, one pair every 15 um, 11.5 um into each 30 um period: clear of the band kept for the
# chip mesh, and of the core M7 pair 19 um into the period that serves the sensor's digital rails
set column_x [expr {$sensor_x + fmod(11.5 - fmod($sensor_x, 15.0) + 15.0, 15.0)}]

# Bump lattice, as scripts/ir_estimate.tcl lays it: fixed to the die's south-west corner, 40 um by 20 um,
# VDD where column and row add up to an even number. Each analog pad takes the site of its digital twin, so
# the pad of the west site decides which side each analog net is on.
set lattice_x 35.184
set lattice_y 16.685
set analog_row [expr {round(($sensor_y + $sensor_height / 2.0 - $lattice_y) / 20.0)}]
set pad_row [expr {$lattice_y + 20.0 * $analog_row - $sensor_y}]
set west_column [expr {round(($sensor_x + $sensor_width / 2.0 - 20.0 - $lattice_x) / 40.0)}]
if {($west_column + $analog_row) % 2 == 0} {
  lassign {VDDA VSSA} west_net east_net
} else {
  lassign {VSSA VDDA} west_net east_net
}
utl::info FLW 9904 [format "Analog pads %.3f um above the sensor's south edge, %s west and %s east" \
  $pad_row $west_net $east_net]

# Analog stripes relative to the sensor: layer, net, width, offset of the first, pitch, count. Each pad
# covers two M9 columns and two M8 rows of its own net, and a third M8 row of each net lies above the pad,
# over the sensor's upper half where the analog rails are.
set sensor_columns [expr {int(($sensor_width - ($column_x - $sensor_x)) / 15.0) + 1}]
set ::analog_stripes [list \
  M7 VSSA 0.544 [expr {$column_x - $sensor_x}] 15.0 $sensor_columns \
  M7 VDDA 0.544 [expr {$column_x - $sensor_x + 2.0}] 15.0 $sensor_columns \
  M8 VSSA 1.6 [expr {$pad_row - 7.6}] 8.0 3 \
  M8 VDDA 1.6 [expr {$pad_row - 3.6}] 8.0 3 \
  M9 $west_net 1.6 0.4 4.0 2 \
  M9 $east_net 1.6 [expr {$sensor_width - 6.0}] 4.0 2]

# Keep-outs: the sensor's own M5 and M6, and every analog stripe with room for the wide-metal spacing of
# M8 and M9 and for pdngen's snapping of the stripes
proc keepout {layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
}
set ::analog_keepouts {}
set margin 1.0
foreach layer {M5 M6} {
  lappend ::analog_keepouts [keepout $layer [expr {$sensor_x - $margin}] [expr {$sensor_y - $margin}] \
    [expr {$sensor_x + $sensor_width + $margin}] [expr {$sensor_y + $sensor_height + $margin}]]
}
set margin 2.5
foreach {layer net width offset pitch count} $::analog_stripes {
  for {set index 0} {$index < $count} {incr index} {
    set near [expr {$offset + $index * $pitch - $margin}]
    set far [expr {$offset + $index * $pitch + $width + $margin}]
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
      lappend ::analog_keepouts [keepout $layer [expr {$sensor_x + $near}] [expr {$sensor_y - $margin}] \
        [expr {$sensor_x + $far}] [expr {$sensor_y + $sensor_height + $margin}]]
    } else {
      lappend ::analog_keepouts [keepout $layer [expr {$sensor_x - $margin}] [expr {$sensor_y + $near}] \
        [expr {$sensor_x + $sensor_width + $margin}] [expr {$sensor_y + $far}]]
    }
  }
}

# Standard cell rails and the M5 and M6 straps, as in the partitions. The M9 straps are the top's supply
# pins, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 straps, five pairs in each 30 um period of the die (10.2 to 29.7 um into it), clear of the band kept
# for the chip mesh at its start. They join the partitions' M6 pins to the mesh above. The first and last
# pairs stand right beside the band, because the drop model feeds a partition at the middle of its M6 pins,
# and slice 0's middle falls inside a band. pdngen counts an offset from the core's edge to the middle of the
# first strap, so each is given here by the first strap's west edge in the period.
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach edge {10.2 14.2 19.0 24.0 28.3} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 30.0 -offset [expr {$edge - $core_x + 0.272}] \
    -nets {VDD VSS}
}

# M8 and M9 mesh, a strap of each rail every 5.6 um, so that every 16 um bump pad covers two or three straps
# of its rail each way. The deck asks 1 um of spacing beside any edge over 1 um long and allows 2 um of width.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.2 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.2 -nets {VDD VSS}

# Vias. The M6 to M7 and M8 to M9 cut pitches keep the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps above them
define_pdn_grid -name partitions -macro -cells {tlbi_slice tlbi_root} -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Sensor: its digital VDD and VSS rails on M6 join M7 pairs wherever the analog columns leave room, and
# those pairs join the core M8 rows below the analog ones. The analog rows now cover the upper digital
# rail, and through the one core pair that crosses the sensor the digital side dropped 1.91% on VDD.
define_pdn_grid -name sensor -macro -cells thermal_droop_sensor -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.32 -pitch 3.0 -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
