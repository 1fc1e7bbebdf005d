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
# tree stage must count it on placement estimates. Flat over both levels a
# partition's flops arrive 1.860 ns after its pin at the slow corner (run
# 20, sign-off's extraction), and the top aims its own flops 0.06 ns ahead
# of that (see chain_trim_targets below). Between the tree stage and
# routing, the top's flops moved 0.27 ns further from the partitions' pins
# in run 20, 0.21 ns of it by global route.
set partition_flop_latency_ns 1.53

# Cells of the delay chains that lead to no partition, and of the chains
# that hang late subtrees higher, with their delay as a chain stage at the
# slow corner: as many of the first as fit and one to three of the others,
# which give the last step to within about 0.03 ns. Over the corners a
# chain stage of buf_4 grows 2.42 times from fast to slow, dlygate4sd3_1
# 2.36 times and buf_16 2.28 times, where the partition's buf_16 tree grows
# 2.21 times (run 20 flat, and a chain of each cell with 4 fF of wire a
# stage; in copy K's top 2.43, 2.31 and 2.33). Per ns of delay at the
# typical corner dlygate4sd3_1 draws 13 uW, buf_4 59 uW and buf_16 290 uW,
# and buf_16 chains drew 1.27 mW in run 19. The bulk of a chain is
# therefore dlygate4sd3_1.
set chain_cells {sg13g2_dlygate4sd3_1 0.63 sg13g2_buf_8 0.103 sg13g2_buf_4 0.138
  sg13g2_dlygate4sd1_1 0.235 sg13g2_dlygate4sd2_1 0.319}

# Latency from the partitions' pins to the top's flops' mean on global-route
# parasitics, once the early leaves are delayed, aimed at the slow corner
# and the least allowed at the fast corner. Flat over both levels a
# partition's flops arrive 1.860 ns after its pin at the slow corner and
# 0.829 ns at the fast one (run 20 and copy K alike), and global route read
# the top's flops 0.062 and 0.038 ns earlier than flat timing did after
# routing at the slow corner, and 0.015 and 0.020 ns at the fast one. With
# the top's flops 0.06 ns ahead of the partitions' at the slow corner, run
# 20's spreads give a flop skew of about 0.54 ns there. Ahead by 0.10 ns at
# the fast corner, they take 0.014 ns off the flops' mean, which the banks'
# lead must cover.
set chain_trim_targets {slow 1.75 fast 0.71}

# Buffers resized after the builder, which takes buf_16 at every level of
# this tree (run 19: 425 tree and delay buffers, 4.07 mW of the top's own
# 6.43 mW). Leaves that drive flops alone take buf_4, as a leaf of the
# partition does for eight flops within 90 um (here the clusters are 60 um
# wide). The inner levels of the flops' H-tree, free of the clock gates and
# with no partition below, take buf_8, and go back to buf_16 where the late
# subtrees hung on them bring the slew over cts_inner_slew_limit_ns. The
# buffers above the partitions and macros keep buf_16: attempts 14e and
# 14f, with smaller buffers there as well, spread the partitions' pins by
# 0.16 ns. On copies of run 19's placed top the top's own power went from
# 6.43 to 4.48 mW with all of this (copy G), and to 4.88 mW without the
# inner levels (copy H). The delay chains are built again by the trim.
set cts_leaf_buffer sg13g2_buf_4
set cts_inner_buffer sg13g2_buf_8
set cts_inner_slew_limit_ns 0.1
