# Functional mode of mfi_top: clk at 10 ns, pclk at 20 ns and asynchronous, scan off
set ::sdc_mode func
source flow/sdc/mfi_top.sdc
