# Scan shift of mfi_top: clk and pclk at 40 ns in phase from the tester,
# test_mode and test_scan_en on, so the two clocks are timed together
set ::sdc_mode shift
source flow/sdc/mfi_top.sdc
