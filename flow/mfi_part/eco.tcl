# ECO stage of mfi_part, on the routed database

# Bank lead window. Flat over both levels in run 20 three banks of each
# partition led its flops by only 0.074 to 0.087 ns at the slow corner and
# 0.029 to 0.043 ns at the fast one, and with the partitions' pins 0.03 ns
# apart at the fast corner one bank led the flops' mean of both levels by
# 0.012 ns. A bank now leads by 0.14 to 0.24 ns at the slow corner, which
# leaves room for a partition whose flops arrive 0.04 ns before the mean of
# both levels under the 0.3 ns limit, and by at least 0.055 ns at the fast
# corner on the flow's extraction (about 0.01 ns less than flat timing
# reads). A buf_8 at the macro's clock pin gives about 0.10 ns at the slow
# corner (a chain stage of buf_8 with 4 fF of wire), a buf_4 0.14 ns (run
# 20's macro_delay cells).
set eco_lead_low_ns 0.14
set eco_lead_high_ns 0.24
set eco_lead_target_ns 0.19
set eco_fast_lead_low_ns 0.055
set eco_macro_delays {{sg13g2_buf_8 0.10 0.043} {sg13g2_buf_4 0.14 0.058}}
