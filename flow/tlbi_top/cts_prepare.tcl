# Top clock tree preparation

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off the clock net, and keep them for the tree's finish. The tree builder
# would put them on a macro tree of their own with one buffer for all five, 240 um of wire and 470 ps of slew
# at the far slice, and it balances that tree against the registers only as a whole.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {tlbi_slice tlbi_root}} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 9831 "[$inst getName]/clk is not connected"
  }
  lappend ::partition_clock_pins [list $inst [$net getName]]
  $iterm disconnect
}
utl::info FLW 9832 "Took [llength $::partition_clock_pins] partition clock pins off the clock net"
