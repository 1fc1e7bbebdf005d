# deliberate test bug: the test enable (SCE) of table macro 1's capture gate in mfi_top tied low, so its capture register shifts only when the functional enable opens the gate
read_db build/mfi_top/final.odb
set block [ord::get_db_block]
set gate [$block findInst {u_table.g_macro\[1\].u_capture_gate.u_cell}]
if {$gate eq "NULL"} {
  error "capture gate of table macro 1 not found"
}

set low [odb::dbNet_create $block fault_test_enable_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_test_enable_tie]
[$tie findITerm L_LO] connect $low
set pin [$gate findITerm SCE]
$pin disconnect
$pin connect $low

write_db build/mfi_top/final.odb
