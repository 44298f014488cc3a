# Sensor configuration hold

# The sensor's configuration inputs need 300 ps of hold against its reference clock, and the resizer left
# them 130 ps short. Put delay cells ahead of each input, a round at a time, until its hold slack has the
# flow's margin and 10 ps more at every corner. With the spare clusters placed, cfg[6] needed an eleventh
# round, so up to 20 are allowed.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set target [expr {$::env(HOLD_SLACK_MARGIN) + 10.0}]
set pins [get_pins u_sensor/cfg*]
set added 0
for {set round 0} {$round < 20} {incr round} {
  set short [lsearch -all -inline -not [lmap pin $pins {expr {[get_property $pin slack_min] < $target ? $pin : ""}}] ""]
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set name sensor_hold_$added
    set cell [odb::dbInst_create $block $delay_cell $name]
    [$cell findITerm A] connect [$iterm getNet]
    set output [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr added
  }
  global_connect
  estimate_parasitics -placement
}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  utl::info FLW 9862 [format "%s: hold slack %.1f ps" [get_full_name $pin] $slack]
  if {$slack < $target} {
    utl::error FLW 9861 "[get_full_name $pin] still misses hold after $round rounds of delay cells"
  }
}
utl::info FLW 9863 "Added $added delay cells ahead of the sensor's configuration inputs in $round rounds"
