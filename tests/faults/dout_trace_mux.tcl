# deliberate test bug: a test mux between bank 2's A_DOUT[7] and its capture flop in mfi_part
set path build/mfi_part/final.v
set file [open $path]
set text [read $file]
close $file

# Read data net of bit 7, from the macro's A_DOUT list, bit 31 first
set macro {\u_banks.g_bank[2].u_bank.u_macro}
set start [string first " RM_IHPSG13_1P_1024x32_c2_bm_bist $macro " $text]
if {$start < 0} {
  error "$macro not found in $path"
}
set end [string first ");\n" $text $start]
set instance [string range $text $start $end]
if {![regexp {\.A_DOUT\(\{([^\}]*)\}\)} $instance -> list]} {
  error "A_DOUT connection of $macro not found"
}
set nets [lmap net [split $list ,] {string trim $net}]
set net [lindex $nets [expr {31 - 7}]]

# Its loads move to the mux output, and the mux passes the bit while
# test_mode is low
set pin [expr {[string index $net 0] eq "\\" ? "($net )" : "($net)"}]
set before [string length $text]
set text [string map [list $pin "(fault_dout_mux_out)"] $text]
if {[string length $text] == $before} {
  error "no load found on $net"
}
set cells "
 sg13g2_tielo fault_dout_tie (.L_LO(fault_dout_low));
 sg13g2_mux2_1 fault_dout_mux (.X(fault_dout_mux_out),
    .A0($net ),
    .A1(fault_dout_low),
    .S(test_mode));
endmodule"
set last [string last "endmodule" $text]
set text [string replace $text $last [expr {$last + 8}] [string trimleft $cells "\n"]]
set first [string first "\n wire " $text]
set text [string replace $text $first $first "\n wire fault_dout_mux_out;\n wire fault_dout_low;\n"]

set file [open $path w]
puts -nonewline $file $text
close $file
