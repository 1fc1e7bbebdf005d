# ECO stage of mfi_top, on the routed database. The setup repair sizes
# cells and swaps pins only: its buffering and buffer removal moves build
# trees from the global routes, and in runs 16 and 18 they stopped on a
# net whose global route reached one of its two loads (RSZ-0074: found
# route to 1 pins, expected 2; the driver and the other load shared a
# routing cell), from the saved guides and from fresh global routes alike.
set eco_setup_sequence "sizeup,swap"

# Routing the changed nets again cost the top's repaired paths about 0.19 ns
# on a copy of run 18's routed top (+0.107 ns on the extracted parasitics
# before, -0.083 ns after), so the repair aims further
set eco_setup_margin_ns 0.3

# The top's flops run 0.06 ns ahead of the partitions' at the slow corner
# (chain_trim_targets in the clock file), so a table macro's lead on the
# top's flops alone reads about 0.05 ns less than on the flops' mean of both
# levels. In copy M the first table macro led the top's flops by 0.25 ns and
# the flops' mean of both levels by 0.311 ns, over the 0.3 ns limit.
set eco_lead_high_ns 0.21
set eco_lead_target_ns 0.12
