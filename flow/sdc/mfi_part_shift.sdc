# Scan shift of mfi_part: clk at 40 ns from the tester, test_mode and scan_en on
set ::sdc_mode shift
source flow/sdc/mfi_part.sdc
