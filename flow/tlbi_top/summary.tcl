# Top stage summaries

source $::env(COMMON_DIR)/summary.tcl

# Return the clock insertion delay that a partition's Liberty view gives its clock pin: the midpoint of its
# earliest and latest rising arrival, in ps
proc view_insertion {library} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 9811 "No $type arc in $library"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return each partition's internal clock arrival, its clock pin's arrival plus its view's insertion delay, and
# the mean arrival at the top's own registers, in ps: {instance {corner {pin inside mean}}}
proc partition_clock_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  if {![dict size $means]} {
    return $found
  }
  set libraries [dict create ss $::env(SS_LIB_FILES) ff $::env(FF_LIB_FILES)]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {tlbi_slice tlbi_root}} {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk]} {
      utl::error FLW 9813 "[$inst getName]/clk has no arrival of clk"
    }
    dict for {corner mean} $means {
      set library [lsearch -inline [dict get $libraries $corner] "*/${master}_$corner.lib"]
      if {$library eq ""} {
        utl::error FLW 9812 "No $corner view of $master among the libraries"
      }
      set pin [expr {[dict get $arrivals clk $corner] * 1e12}]
      dict set found [$inst getName] $corner [list $pin [expr {$pin + [view_insertion $library]}] [expr {$mean * 1e12}]]
    }
  }
  return $found
}

# Report the partitions' internal clock arrival against the top's registers
proc report_partition_clocks {} {
  set arrivals [partition_clock_arrivals]
  if {![dict size $arrivals]} {
    puts "partition clocks: ideal"
    return
  }
  dict for {inst corners} $arrivals {
    dict for {corner times} $corners {
      lassign $times pin inside mean
      puts [format "%s %s: clock pin %.1f ps, registers inside %.1f ps, %+.1f ps from the top's mean of %.1f ps" \
        $inst $corner $pin $inside [expr {$inside - $mean}] $mean]
    }
  }
}

proc report_top_summary {} {
  report_stage_summary
  report_partition_clocks
}
