# Global placement and scan stitching
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

load_stage floorplan
set_routing

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Chains follow the placement, so they are stitched now
stitch_scan_chains

# Tie cells next to their loads
repair_tie_fanout sg13g2_tielo/L_LO -separation 5
repair_tie_fanout sg13g2_tiehi/L_HI -separation 5
global_connect

estimate_parasitics -placement

# Checks
check_macros
check_supplies 0
check_unconstrained
stop_on_failures place_global

report_stage place_global
write_stage place_global
save_picture place_global
