# Stuck-at capture of mfi_part: clk at 40 ns from the tester, test_mode on,
# scan_en timed as a port
set ::sdc_mode capture
source flow/sdc/mfi_part.sdc
