# Floorplan stage: outline, macros, pins, scan flops, power grid
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Outline, macros and pins
source $::env(FLOW_DIR)/$block/floorplan.tcl

# Scan flops go in before the grid, because scan_replace crashes on IHP
# once the power grid is built
replace_scan_flops

build_power_grid
global_connect

# Recorded for the floorplan check, which reads the placed database
set utilization [block_utilization]
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_utilization $utilization
puts [format "Floorplan: utilization %.1f%%" [expr {100 * $utilization}]]

# Checks
check_macros
check_supplies 0
check_unconstrained
stop_on_failures floorplan

report_stage floorplan
write_stage floorplan
save_picture floorplan
