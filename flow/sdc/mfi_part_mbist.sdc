# Memory BIST of mfi_part: clk at 10 ns, scan off, the collar driving the banks
#
# The constraints equal the functional ones, because bist_en is a register and
# not a mode pin. The mode is kept so that the banks' BIST ports have a report
# of their own at 100 MHz, and so that power and drop can be judged with BIST
# activity, in which every bank is accessed each cycle.
set ::sdc_mode mbist
source flow/sdc/mfi_part.sdc
