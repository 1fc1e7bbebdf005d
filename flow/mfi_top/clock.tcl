# Clock tree of the top

# Share of the insertion and skew targets, from the clk port to the
# partitions' clock pins, which must match each other
set insertion_target_ns 2.4
set skew_target_ns 0.2

# Tree buffers. With the lanes gated, the partition's own tree is 0.5 ns
# deeper than in release 1.0 (2.1 ns at its global route), and the top must
# delay its flops by as much to meet the partitions' flops. Smaller buffers
# at the top made that delay from more and slower levels. Leaves of buf_2
# and a tree of buf_4 (attempt 14e) gave 251 early leaves at global route in
# run 14, whose skew buffers overflowed the spine. Leaves of buf_4 and a tree
# of buf_8 (attempt 14f) spread the partitions' clock pins by 0.16 ns and the
# top's flops by 0.53 ns, which with the partition's own 0.36 ns comes close
# to the skew limit of 0.7 ns over both levels. The builder therefore
# builds release 1.0's tree from the list below (pins within 0.05 ns and
# flops within 0.38 ns, attempt 14f), and the tree stage resizes its
# buffers afterwards, as set further down.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Liberty's fanout limit of 8 binds the tree as well
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150

# Leaf subtrees that arrive late by more than this are hung higher up
set late_subtree_limit_ns 0.3

# Hold is repaired with a small margin over the fast corner
set hold_margin_ns 0.1

# Delay cell for leaf nets that arrive early, and its delay at the slow
# corner. Leaves of the spine spread wider than the partition's, and a
# buf_2 gave 159 ps of clock slew at the typical corner in run 5.
set skew_buffer sg13g2_buf_4
set skew_buffer_delay_ns 0.12

# The table macros are clocked ahead of the flops' mean by a branch of
# their own, a buffer beside each macro fed from the register tree net that
# gives the lead nearest the target on placement estimates. A macro that
# still leads by more than macro_lead_limit_ns after global route gets a
# delay buffer. At the top, placement estimates read the lead about 0.1 ns
# short of global route (run 7).
set sram_masters [list $table_master]
set sram_clock_branch sg13g2_buf_8
set sram_clock_tries 16
set macro_lead_min_ns 0.1
set macro_lead_max_ns 0.3
set macro_lead_target_ns 0.15
set macro_lead_limit_ns 0.24
set macro_lead_placed_limit_ns 0.3
set macro_lead_placed_floor_ns 0.0

# Latency from a partition's clock pin to the mean of its flops, as the
# tree stage must count it on placement estimates. Flat over both levels in
# run 19 it was 1.76 ns at the slow corner (flops 2.855 ns, pins 1.094 ns),
# and the top's flops moved 0.17 ns further from its partitions' pins
# between the tree stage and routing.
set partition_flop_latency_ns 1.60

# Buffers resized after the builder, which takes buf_16 at every level of
# this tree (run 19: 425 tree and delay buffers, 4.07 mW of the top's own
# 6.43 mW). Leaves that drive flops alone take buf_4, as a leaf of the
# partition does for eight flops within 90 um (here the clusters are 60 um
# wide). Delay chains that lead to no partition take buf_4 as well: each
# buffer drives the next alone, and one stage gives 0.148 ns at the slow
# corner against 0.105 ns in buf_16. The inner levels of the flops' H-tree,
# free of the clock gates and with no partition below, take buf_8, and go
# back to buf_16 where the late subtrees hung on them bring the slew over
# cts_inner_slew_limit_ns. The buffers above the partitions and macros
# keep buf_16: attempts 14e and 14f, with smaller buffers there as well,
# spread the partitions' pins by 0.16 ns. On copies of run 19's placed top
# the top's own power went from 6.43 to 4.48 mW with all of this (copy G),
# and to 4.88 mW without the inner levels (copy H).
set cts_leaf_buffer sg13g2_buf_4
set cts_chain_buffer sg13g2_buf_4
set cts_inner_buffer sg13g2_buf_8
set cts_inner_slew_limit_ns 0.1
