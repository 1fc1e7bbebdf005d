# Memory BIST of mfi_top: clk at 10 ns, pclk at 20 ns, scan off
#
# The constraints equal the functional ones, because a run is started by a
# register or a synchronized pin and not by a mode pin. The mode is kept so
# that the BIST ports of all 18 macros have a report of their own at 100 MHz,
# and so that power and drop can be judged with BIST activity.
set ::sdc_mode mbist
source flow/sdc/mfi_top.sdc
