# Clock tree of the top

# Share of the insertion and skew targets, from the clk port to the
# partitions' clock pins, which must match each other
set insertion_target_ns 2.4
set skew_target_ns 0.2

# Liberty's fanout limit of 8 binds the tree as well
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
