# Functional mode of mfi_part: clk at 10 ns, scan off
set ::sdc_mode func
source flow/sdc/mfi_part.sdc
