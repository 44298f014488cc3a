# Top scan chain order by clock leaf

# Follow a net, through buffers, to the scan flop whose SI it drives
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
foreach chain {10 11 12} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$scan_in eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 9711 "Chain $chain has no scan_in port or no scan_out_buffer_$chain"
  }

  # Trace the chain as stitched after placement
  set flop [next_scan_flop [$scan_in getNet]]
  if {$flop eq ""} {
    utl::error FLW 9712 "scan_in\[$chain\] reaches no scan flop"
  }
  set head [[$flop findITerm SI] getNet]
  set flops {}
  set seen {}
  while {$flop ne "" && ![dict exists $seen [$flop getName]]} {
    dict set seen [$flop getName] 1
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  if {[[$out_buffer findITerm A] getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
    utl::error FLW 9713 "Chain $chain does not end on scan_out_buffer_$chain after [llength $flops] flops"
  }

  # Keep each synchronizer's first stage together with the second stage that the stitching put behind it
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[regexp {/stage1(\$|$)} [$flop getName]] && $index + 1 < [llength $flops]} {
      incr index
      lappend units [list $flop [lindex $flops $index]]
    } else {
      lappend units [list $flop]
    }
  }

  # Gather the units of each leaf clock net, in the order the chain first meets them.
  # A link between two leaves then needs a hold buffer, where one inside a leaf does not.
  set leaves {}
  set keyed {}
  foreach unit $units {
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [dict size $leaves]
    }
    lappend keyed [list [dict get $leaves $leaf] $unit]
  }
  set order [concat {*}[lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 9714 "Chain $chain lost flops while ordering"
  }
  if {[regexp {/stage1(\$|$)} [[lindex $order end] getName]]} {
    utl::error FLW 9715 "Chain $chain ends on synchronizer stage [[lindex $order end] getName]"
  }

  # Join each SI to the QN before it, and the last QN to the scan_out buffer beside it
  set previous $head
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setLocation {*}[[lindex $order end] getLocation]

  utl::info FLW 9716 "Chain $chain: [llength $order] flops in [dict size $leaves] leaf groups,\
    from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Remove the buffers that placement's repair put on the old links, which now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
utl::info FLW 9717 "Removed $removed buffers left without a load by the new order"
