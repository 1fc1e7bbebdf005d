# ECO stage of mfi_part, on the routed database: the settings in
# flow/lib/eco.tcl serve as they are
