# Scan test case netlist

# Return a flop by its place on a chain of the good netlist, counted from scan_in, or "end"
proc chain_flop {chain position} {
  set names [dict get $::chain_order $chain]
  if {$position ne "end"} {
    set position [expr {$position - 1}]
  }
  set name [lindex $names $position]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no flop $name in the netlist"
  }
  return $inst
}

# Return the cell that drives a port
proc port_driver {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "nothing drives $port"
}

# Link the good netlist
set lef $::env(FLOW_HOME)/platforms/asap7/lef
suppress_message ORD 2011
read_lef $lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
    fakeram_256x64 fakeregfile_128x64} {
  read_lef $lef/$name.lef
}
read_verilog $::env(CASE_GOOD)
link_design $::env(CASE_DESIGN)

# Read the good netlist's chain order
set chain_order {}
set order [open $::env(CASE_CHAINS)]
while {[gets $order line] >= 0} {
  regexp {^(\S+) \S+ (.*)$} $line -> chain name
  dict lappend chain_order $chain $name
}
close $order

# Break it and write it out
source $::env(CASE_EDIT)
write_verilog $::env(CASE_NETLIST)
puts "case: wrote $::env(CASE_NETLIST)"
