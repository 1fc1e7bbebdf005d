# ECO stage of mfi_top, on the routed database: the settings in
# flow/lib/eco.tcl serve as they are
