# Stuck-at capture of mfi_top: clk and pclk at 40 ns in phase from the tester,
# test_mode on, test_scan_en timed as the tester drives it
set ::sdc_mode capture
source flow/sdc/mfi_top.sdc
