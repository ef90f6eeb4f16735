# Scan chains by clock
# Each chain holds the flops of one clock. The stitching gives the receiver clock's
# flops the first chains and the core clock's flops the rest, each clock's chains in
# the order of where they start, west to east. Each scan port so has one clock,
# which shift mode times it against. The receiver's share follows its flop count,
# and the stitching stops if the netlist's counts ask for another share.
set scan_chain_count 16
set receiver_scan_chains 3

# Names of the scan ports of one clock, for the shift mode's constraints
proc scan_port_names {direction clock} {
  set first [expr {$clock eq "rx_clk" ? 0 : $::receiver_scan_chains}]
  set last [expr {$clock eq "rx_clk" ? $::receiver_scan_chains : $::scan_chain_count}]
  set names {}
  for {set index $first} {$index < $last} {incr index} {
    lappend names "${direction}\[$index\]"
  }
  return $names
}
