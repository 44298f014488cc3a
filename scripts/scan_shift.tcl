# Scan chain trace and testbench wrapper

# Print a failure and count it
proc fail {message} {
  puts "scan-shift: FAIL $message"
  incr ::failures
}

# Show an instance name without the escapes that the netlist needs
proc shown {name} {
  return [string map {\\ {}} $name]
}

# Return the net on a cell's output
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the scan inputs and scan_out ports that a net reaches through buffers and inverters, each with
# the number of inverters on the way. Other loads belong to the function and are left alone.
proc chain_loads {net} {
  set found {}
  set queue [list $net 0]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue current inversions]
    if {$current eq "NULL" || [dict exists $visited [$current getId]]} {
      continue
    }
    dict set visited [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $inversions]
        }
      } elseif {[regexp $::buffer $master]} {
        lappend queue [output_net $inst] $inversions
      } elseif {[regexp $::inverter $master]} {
        lappend queue [output_net $inst] [expr {$inversions + 1}]
      }
    }
  }
  return $found
}

# Name the clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc clock_port {net} {
  set path {}
  set port ""
  while {$net ne "NULL"} {
    if {[info exists ::clock_of([$net getId])]} {
      set port $::clock_of([$net getId])
      break
    }
    lappend path [$net getId]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp $::buffer $master] || [regexp $::inverter $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  foreach id $path {
    set ::clock_of($id) $port
  }
  return $port
}

# Return what drives a net through buffers and inverters: a port's name or a cell's master
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set master [[$driver getMaster] getName]
    if {![regexp $::buffer $master] && ![regexp $::inverter $master]} {
      return "cell $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "nothing"
}

set scan_flop {^SDF}
set spare {(^|/)spare_[^/]*$}
set other_flop {^(DFF|DHL|DLL)}
set buffer {^(BUF|HB)}
set inverter {^(INV|CKINV)}
set synchronizer_first {(^|/)u_[^/]*sync[^/]*/stage1($|[$\[])}
set failures 0
set is_spare {}
set out $::env(SCAN_OUT)
set design $::env(SCAN_DESIGN)

# Link the netlists. Partitions come from their own netlists, so the top's chains run through them.
suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $design
set block [ord::get_db_block]

# Sort the sequential cells. Spare registers stay off the chains with SI and SE tied low.
set scan_flops {}
set spare_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop $master] && [regexp $spare [shown [$inst getName]]]} {
    lappend spare_registers $inst
    dict set is_spare [$inst getId] 1
  } elseif {[regexp $scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[regexp $other_flop $master]} {
    fail "[shown [$inst getName]] is a $master, which cannot shift"
  }
}
puts "scan-shift: $design has [llength [$block getInsts]] instances, [llength $scan_flops] scan flops and\
 [llength $spare_registers] spare registers"

# Trace each chain from its scan_in port
set chain 0
set chains {}
set on_chain {}
set reached_outputs {}
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flops {}
  set inversions 0
  set end ""
  set loads [chain_loads [$scan_in getNet]]
  while 1 {
    if {[llength $flops]} {
      set where "after [llength $flops] flops, at [shown [[lindex $flops end] getName]]"
    } else {
      set where "at [$scan_in getName]"
    }
    if {[llength $loads] == 0} {
      fail "chain $chain stops $where: it reaches no scan flop and no scan_out port"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {shown [[lindex $load 1] getName]}]
      fail "chain $chain forks $where, into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      set end [$object getName]
      dict lappend reached_outputs $end $chain
      if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $end, not on scan_out\[$chain\]"
      }
      break
    }
    if {[dict exists $is_spare [$object getId]]} {
      fail "chain $chain passes the spare register [shown [$object getName]] $where"
      break
    }
    if {[dict exists $on_chain [$object getId]]} {
      fail "chain $chain reaches [shown [$object getName]] again, which is on chain [dict get $on_chain [$object getId]]"
      break
    }
    dict set on_chain [$object getId] $chain
    lappend flops $object
    if {[$object findITerm QN] ne "NULL"} {
      incr inversions
      set loads [chain_loads [[$object findITerm QN] getNet]]
    } else {
      set loads [chain_loads [[$object findITerm Q] getNet]]
    }
  }

  # Check the chain's end and its clock domain
  if {[llength $flops] == 0} {
    fail "chain $chain has no flops"
  } elseif {[regexp $synchronizer_first [shown [[lindex $flops end] getName]]]} {
    fail "chain $chain ends on the synchronizer first stage [shown [[lindex $flops end] getName]]"
  }
  set clocks {}
  foreach flop $flops {
    set port [clock_port [[$flop findITerm CLK] getNet]]
    if {$port eq ""} {
      fail "the clock of [shown [$flop getName]] on chain $chain comes from no port"
    } elseif {$port ni $clocks} {
      lappend clocks $port
    }
  }
  if {[llength $clocks] > 1} {
    fail "chain $chain mixes the clocks [join $clocks {, }]"
  }
  set first [expr {[llength $flops] ? [shown [[lindex $flops 0] getName]] : "-"}]
  set final [expr {[llength $flops] ? [shown [[lindex $flops end] getName]] : "-"}]
  puts [format "scan-shift: chain %2d  %5d flops  %-8s %s  %s to %s" $chain [llength $flops] [join $clocks ,] \
    [expr {$inversions % 2 ? "inverting " : "in phase  "}] $first $final]
  lappend chains [list $chain [llength $flops] [expr {$inversions % 2}] [join $clocks ,] $end $flops]
  incr chain
}

# Every scan_out port must close exactly one chain, and every scan flop must be on a chain
if {$chain == 0} {
  fail "$design has no scan_in\[0\] port"
}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  if {![dict exists $reached_outputs "scan_out\[$index\]"]} {
    fail "scan_out\[$index\] is reached by no chain"
  } elseif {[llength [dict get $reached_outputs "scan_out\[$index\]"]] > 1} {
    fail "scan_out\[$index\] is reached by chains [join [dict get $reached_outputs "scan_out\[$index\]"] {, }]"
  }
}
if {$index != $chain} {
  fail "$design has $chain scan_in ports and $index scan_out ports"
}
set stray {}
foreach flop $scan_flops {
  if {![dict exists $on_chain [$flop getId]]} {
    lappend stray [shown [$flop getName]]
  }
}
if {[llength $stray]} {
  fail "[llength $stray] scan flops are on no chain, among them [join [lrange $stray 0 4] {, }]"
}

# Spare registers: SI and SE from a tie-low cell, never from scan_en
foreach inst $spare_registers {
  foreach pin {SI SE} {
    set source [net_source [[$inst findITerm $pin] getNet]]
    if {$source eq "port scan_en"} {
      fail "spare register [shown [$inst getName]] has scan_en on $pin"
    } elseif {![string match "cell TIELO*" $source]} {
      fail "spare register [shown [$inst getName]] has $pin from $source, not tied low"
    }
  }
}
puts "scan-shift: [dict size $on_chain] scan flops on $chain chains, [llength $spare_registers] spare registers off them"

# Write the chains in order, for reading and for the test cases' edits
file mkdir $out
set table [open $out/chains.txt w]
puts $table "# chain flops inverting clock end"
foreach entry $chains {
  lassign $entry index length inverting clocks end
  puts $table "$index $length $inverting $clocks $end"
}
close $table
set order [open $out/chain_flops.txt w]
foreach entry $chains {
  set position 0
  foreach flop [lindex $entry 5] {
    puts $order "[lindex $entry 0] [incr position] [$flop getName]"
  }
}
close $order

if {$failures} {
  puts "scan-shift: $failures structural failures"
  exit 1
}

# Group the ports by name, with their widths
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  if {![dict exists $ports $base]} {
    dict set ports $base [list [$bterm getIoType] $bit]
  } elseif {$bit > [lindex [dict get $ports $base] 1]} {
    dict set ports $base [list [$bterm getIoType] $bit]
  }
}
set shift_clocks [lsort -unique [lmap entry $chains {lindex $entry 3}]]

# Write the wrapper: every shift clock from one source, scan_en and test_mode high, other inputs low.
# scan_en alone opens the clock gates and selects SI, and test_mode only bypasses the reset synchronizers,
# so the reset and data inputs cannot change what is shifted.
set wrapper [open $out/scan_shift_dut.sv w]
puts $wrapper "// Scan shift wrapper of $design, written by scripts/scan_shift.tcl"
puts $wrapper ""
puts $wrapper "package scan_shift_chains;"
puts $wrapper "  localparam int CHAINS = $chain;"
puts $wrapper "  localparam int LENGTH \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 1}] {, }]};"
puts $wrapper "  localparam bit INVERTING \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 2}] {, }]};"
puts $wrapper "endpackage"
puts $wrapper ""
puts $wrapper "module scan_shift_dut ("
puts $wrapper "  input  logic shift_clk,"
puts $wrapper "  input  logic \[[expr {$chain - 1}]:0\] scan_in,"
puts $wrapper "  output logic \[[expr {$chain - 1}]:0\] scan_out"
puts $wrapper ");"
puts $wrapper ""
puts $wrapper "  $design u_dut ("
set connections {}
dict for {name entry} $ports {
  lassign $entry direction top_bit
  if {$name in {scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$name in $shift_clocks} {
    lappend connections "    .$name\(shift_clk\)"
  } elseif {$name in {scan_en test_mode}} {
    lappend connections "    .$name\(1'b1\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "    .$name\([expr {$top_bit + 1}]'d0\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
puts $wrapper [join $connections ",\n"]
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper

# Give the cells without signal pins (taps, fill, decap) empty models
set stubs [open $out/physical_cells.v w]
puts $stubs "// Empty models of cells without signal pins, written by scripts/scan_shift.tcl"
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $written} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend written [$master getName]
    puts $stubs "module [$master getName] ();\nendmodule"
  }
}
close $stubs

puts "scan-shift: $chain chains traced, shift clocks [join $shift_clocks {, }]"
