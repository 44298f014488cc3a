# Boundary slack by port group

# Group, clock, inputs, outputs
set port_groups {
  command_link clk {cmd_valid cmd_data[*]} {cmd_ready}
  sync_completion clk {cmd_done_ready} {cmd_done_valid cmd_done_id[*]}
  fill clk {fill_valid fill_slice[*] fill_data[*]} {fill_ready}
  lookup0 clk {lookup0_req_valid lookup0_req_data[*] lookup0_resp_ready} {lookup0_req_ready lookup0_resp_valid lookup0_resp_data[*]}
  lookup1 clk {lookup1_req_valid lookup1_req_data[*] lookup1_resp_ready} {lookup1_req_ready lookup1_resp_valid lookup1_resp_data[*]}
  lookup2 clk {lookup2_req_valid lookup2_req_data[*] lookup2_resp_ready} {lookup2_req_ready lookup2_resp_valid lookup2_resp_data[*]}
  lookup3 clk {lookup3_req_valid lookup3_req_data[*] lookup3_resp_ready} {lookup3_req_ready lookup3_resp_valid lookup3_resp_data[*]}
  ahb_lite hclk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready} {hreadyout hresp hrdata[*]}
}

# Find the worst path of one side between ports and a clock, as its slack, startpoint and endpoint
proc worst_boundary_path {side from to} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Add one line a group, direction and check to a report, and the worst path of each to a second file. Inputs
# are timed into the group's clock and outputs from it, so that the crossing bound of hresetn into the readout
# stays out of the AHB-Lite group.
proc write_boundary_slack {file paths checks} {
  set stream [open $file a]
  foreach {group clock inputs outputs} $::port_groups {
    foreach direction {inputs outputs} patterns [list $inputs $outputs] {
      foreach pattern $patterns {
        if {[llength [get_ports -quiet $pattern]] == 0} {
          puts $stream "unmatched $group $direction $pattern"
        }
      }
      set ports [get_ports -quiet $patterns]
      if {$direction eq "inputs"} {
        set from $ports
        set to [get_clocks $clock]
      } else {
        set from [get_clocks $clock]
        set to $ports
      }
      foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set worst [expr {[llength $ports] ? [worst_boundary_path $side $from $to] : ""}]
        if {$worst eq ""} {
          puts $stream "slack $group $direction $check none ports [llength $ports]"
          continue
        }
        lassign $worst slack startpoint endpoint
        puts $stream [format "slack %s %s %s %.2f ports %d from %s to %s" \
          $group $direction $check $slack [llength $ports] $startpoint $endpoint]
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 2 >> $paths
      }
    }
  }
  close $stream
}

# Add the early and late arrival of the register from whose clock the budgets count, for each clock
proc write_reference_arrivals {file} {
  set stream [open $file a]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($name)
    set clock [lindex [split $name ,] 0]
    puts $stream [format "reference %s early %.2f late %.2f pin %s" $clock \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  close $stream
}
