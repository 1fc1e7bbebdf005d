# Electrical and timing repair, then detailed placement
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1

load_stage place_global
set_routing
estimate_parasitics -placement

# A buffer at every signal port, so that no port meets logic directly
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_utilization $max_utilization

# repair_timing can string long chains of rebuffer cells on a side path and
# then fail on that path. Such chains are removed and the path is repaired
# again by sizing alone. The list is never empty here, because
# remove_buffers with no argument strips every buffer, the clock's too.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[$inst findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "Place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_utilization $max_utilization -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Checks
check_macros
check_supplies
check_unconstrained
stop_on_failures place

report_stage place
write_stage place
save_picture place
