# Netlist of one level for the scan shift check, with every clock gate's
# functional enable tied low
read_db $::env(DATABASE)
set block [ord::get_db_block]

# A force on GATE in the simulator would force the whole net, and the
# capture enables that drive GATE are also a flop's Q on its way to the next
# scan input. Every GATE pin is moved to a tie cell of its own net instead,
# so only test_scan_en can open a gate and no other load sees a change.
set low [odb::dbNet_create $block scan_shift_gate_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_shift_gate_tie]
[$tie findITerm L_LO] connect $low

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm GATE]
  $pin disconnect
  $pin connect $low
  incr gates
}
puts "clock gates tied low: $gates"

write_verilog $::env(NETLIST)
