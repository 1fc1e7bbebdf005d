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

set route_args [list -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas left by the router: diodes on the routed nets, then a reroute
foreach round {1 2 3} {
  if {![check_antennas]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/route_antennas.rpt -report_violating_nets

set markers [count_router_markers $report_dir/route_drc.rpt]
if {$markers != 0} {
  fail "the router left $markers DRC markers, see $report_dir/route_drc.rpt"
}
set antennas [check_antennas]
if {$antennas} {
  fail "$antennas nets break the antenna rules, see $report_dir/route_antennas.rpt"
}
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}

global_connect
check_placement -verbose
check_macros
check_supplies
check_unconstrained
stop_on_failures route

# Extraction drops the router's patches, so the database is written first
write_stage route
extract_rc $build_dir/route.spef
report_stage route
set file [open $report_dir/route.summary.rpt a]
puts $file "router_drc $markers"
puts $file "antenna_nets $antennas"
close $file
save_picture route
