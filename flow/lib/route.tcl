# Detailed route on the global route's guides
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set corners {slow fast}
set clock_tree_built 1

load_stage groute
set_routing
if {![grt::have_routes]} {
  puts "Error: groute.odb holds no global routes"
  exit 1
}

route_with_antennas route
set markers [count_router_markers $report_dir/route_drc.rpt]
end_routed_stage route $markers
