# deliberate test bug: the select of the partition's reset bypass (the mux after u_reset_sync) tied low, as partition mutant 8 does in the RTL, so the synchronizer's last stage, which holds scan data while shifting, resets the partition's registers
read_db build/mfi_part/final.odb
set block [ord::get_db_block]
set stage [$block findNet {u_reset_sync.stage\[1\]}]
if {$stage eq "NULL"} {
  error "last stage of the partition's reset synchronizer not found"
}
set bypass {}
foreach iterm [$stage getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_1" && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A0]} {
    lappend bypass $inst
  }
}
if {[llength $bypass] != 1} {
  error "expected one bypass mux on the synchronizer's last stage, found [llength $bypass]"
}

set low [odb::dbNet_create $block fault_bypass_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_bypass_tie]
[$tie findITerm L_LO] connect $low
set pin [[lindex $bypass 0] findITerm S]
$pin disconnect
$pin connect $low

write_db build/mfi_part/final.odb
