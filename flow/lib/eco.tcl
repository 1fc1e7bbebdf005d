# ECO on the routed database: timing repaired on extracted parasitics, at
# the sign-off's corners, and only the nets that changed routed again.
#
# Placement estimates read a long hub path about 0.7 ns better than the
# extracted layout at the top (run 9). This stage repairs setup and then
# hold on the extracted parasitics, legalizes the new and resized cells
# alone, and routes the changed nets again. Taking hold repair's delay
# cells off late D pins first was tried: the second remove_buffers call
# stopped on GRT-0703 in the incremental router, so they stay.
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set corners {slow fast}
set clock_tree_built 1

load_stage route
set_routing

# Setup target at the slow corner on the flow's extraction, which scales
# capacitance as the sign-off's does, and the hold target at the fast
# corner, smaller than the earlier stages' because the parasitics here are
# extracted. A block's eco.tcl may change them.
set eco_setup_margin_ns 0.1
set eco_hold_margin_ns 0.05
source $::env(FLOW_DIR)/$block/eco.tcl

# Each net's pins, with their cells' masters and places: a net whose
# signature changes loses its wires and is routed again
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc eco_round {} {
  global build_dir report_dir
  set margin $::eco_setup_margin_ns

  # Cells as they stand: the unchanged ones are locked while the new and
  # resized ones are legalized
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_signatures]

  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $::max_utilization
  repair_timing -hold -hold_margin $::eco_hold_margin_ns -setup_margin $margin \
    -max_buffer_percent 2 -max_utilization $::max_utilization

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of the changed nets go, and those nets are routed again
  set after [net_signatures]
  set changed 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "Eco: routes $changed changed nets again"
  file delete -force $::congestion_report
  global_route -end_incremental -congestion_report_file $::congestion_report
  if {[file exists $::congestion_report]} {
    set file [open $::congestion_report]
    set overflow [regexp -all {<item>|violation} [read $file]]
    close $file
    if {$overflow} {
      fail "global route left $overflow congestion markers, see $::congestion_report"
      stop_on_failures eco
    }
  }

  route_with_antennas eco
}

set congestion_report $report_dir/eco_congestion.rpt
# The route stage's extraction. Extracting here would leave the wires in a
# form that the detailed router refuses (DRT-1010, non-orthogonal wires).
foreach corner $corners {
  read_spef -corner $corner [corner_spef $build_dir/route.spef $corner]
}
report_stage eco_start
set slow_slack [worst_slack slow max]
set fast_hold [worst_slack fast min]
puts [format "Eco: setup %.3f ns, hold %.3f ns on the routed database" $slow_slack $fast_hold]

set markers 0
if {$slow_slack < $eco_setup_margin_ns || $fast_hold < 0} {
  eco_round
  set markers [count_router_markers $report_dir/eco_drc.rpt]
}
end_routed_stage eco $markers
