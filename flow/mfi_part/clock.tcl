# Clock tree of the partition

# Share of the insertion and skew targets, from the clock pin
set insertion_target_ns 2.2
set skew_target_ns 0.2

# Liberty's fanout limit of 8 binds the tree as well
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# The banks are clocked up to 0.3 ns ahead of the flops that drive them,
# which helps the read path and the macros' input hold
set bank_clock_lead_ns 0.3
