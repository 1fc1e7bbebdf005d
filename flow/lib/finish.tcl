# Fill, final database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set corners {slow fast}
set clock_tree_built 1

load_stage eco
set_routing

# Plain fill only: the decap cells break Metal1 spacing in the kit's deck
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
if {[check_antennas]} {
  fail "nets break the antenna rules after fill"
}
check_unconstrained
stop_on_failures finish

# Extraction drops the router's patches, so the database and DEF go first
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
extract_rc $build_dir/final.spef

report_stage final
save_picture final
