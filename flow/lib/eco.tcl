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
set eco_setup_sequence ""
set eco_lead_low_ns 0.05
set eco_lead_high_ns 0.27
set eco_lead_target_ns 0.16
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
  # Branch moves and macro delays come inside the incremental route, so
  # that their nets get new guides and count as changed below. In runs 16
  # and 17 the moves came before the snapshot above, and the moved nets
  # kept their old wires.
  if {[info exists ::sram_clock_branch]} {
    retarget_sram_branches 1
  }
  # A block may limit the setup repair to some of its moves
  # (eco_setup_sequence, empty for all)
  set sequence [expr {$::eco_setup_sequence eq "" ? {} : [list -sequence $::eco_setup_sequence]}]
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization $::max_utilization {*}$sequence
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

# SRAM clock branches whose lead, at the SRAM's clock pin behind any delay
# buffers, left the window on the routed database are moved to the tree net
# whose driver switches earlier or later by the difference to the target.
# The branch buffer stays where it is, and only nets about as far from it as
# its present one are tried, because the new wire's delay is not known
# before it is routed. In run 15 a bank's lead went from 0.067 ns at the
# clock tree stage to -0.078 ns after routing. On that database the moves
# landed within 0.09 ns of their estimates, so the window that triggers a
# move lies inside the specification's 0 to 0.3 ns, and the target is its
# middle. The window and target are set with the margins above, where a
# block's eco.tcl may change them.
# With apply 0 it only counts the branches that it would change.
proc retarget_sram_branches {apply} {
  set block [ord::get_db_block]
  lassign [clock_arrivals] flops
  lassign [spread $flops] first last mean
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sram_branch_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set arrival ""
    set macro_pins {}
    foreach net [tree_nets $output] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set arrival [get_property $pin arrival_max_rise]
          lappend macro_pins $iterm
        }
      }
    }
    if {$arrival eq ""} {
      continue
    }
    set lead [expr {$mean - $arrival}]
    if {$lead >= $::eco_lead_low_ns && $lead <= $::eco_lead_high_ns} {
      continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    set parent_driver [$parent getFirstOutput]
    set parent_pin [get_pins [[$parent_driver getInst] getName]/[[$parent_driver getMTerm] getName]]
    set parent_arrival [get_property $parent_pin arrival_max_rise]
    lassign [$inst getLocation] x0 y0
    lassign [[$parent_driver getInst] getLocation] x y
    set reach [expr {abs($x - $x0) + abs($y - $y0) + [ord::microns_to_dbu 150]}]
    set wanted [expr {$parent_arrival - ($::eco_lead_target_ns - $lead)}]
    set best ""
    set best_error 1e30
    set downstream [tree_nets $output]
    foreach net [tree_nets [clock_root_net $parent]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net eq $parent || $net in $downstream || [llength [$net getITerms]] > 8} {
        continue
      }
      set macro_load 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_load 1
        }
      }
      if {$macro_load} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        continue
      }
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set driver_arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
      if {$driver_arrival eq ""} {
        continue
      }
      set error [expr {abs($driver_arrival - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set new_lead [expr {$lead + $parent_arrival - $driver_arrival}]
      }
    }
    if {$best eq "" || $best_error > 0.06} {
      if {!$apply} {
        puts [format "Eco: %s leads by %.3f ns, no tree net within reach moves it to %.2f ns" \
          [$inst getName] $lead $::eco_lead_target_ns]
      }
      # A macro that leads by too much is delayed at its clock pin instead,
      # by as many skew buffers as come nearest the target without leaving
      # the window. Run 17's top led its first table macro by 0.360 ns after
      # routing, with no tree net within reach of its branch.
      # A macro's A_CLK and A_BIST_CLK share one net, which gets the delay
      set macro_nets [lsort -unique [lmap iterm $macro_pins {$iterm getNet}]]
      if {$lead > $::eco_lead_high_ns && [llength $macro_nets] == 1} {
        set stages [expr {max(1, int(round(($lead - $::eco_lead_target_ns) / $::skew_buffer_delay_ns)))}]
        while {$stages > 1 && $lead - $stages * $::skew_buffer_delay_ns < $::eco_lead_low_ns} {
          incr stages -1
        }
        incr moved
        if {!$apply} {
          continue
        }
        for {set i 0} {$i < $stages} {incr i} {
          insert_macro_delay $macro_pins $::skew_buffer
        }
        puts [format "Eco: %s delayed by %d x %s at its macro's clock pin, for about %.3f ns" \
          [$inst getName] $stages $::skew_buffer [expr {$lead - $stages * $::skew_buffer_delay_ns}]]
      }
      continue
    }
    incr moved
    if {!$apply} {
      continue
    }
    $input disconnect
    $input connect $best
    puts [format "Eco: %s led by %.3f ns, moved from %s to %s, for about %.3f ns" [$inst getName] \
      $lead [$parent getName] [$best getName] $new_lead]
  }
  return $moved
}

# The net at the top of the tree a net belongs to
proc clock_root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set markers 0
set retargeted 0
if {[info exists sram_clock_branch]} {
  set retargeted [retarget_sram_branches 0]
}
if {$retargeted || $slow_slack < $eco_setup_margin_ns || $fast_hold < 0} {
  eco_round
  set markers [count_router_markers $report_dir/eco_drc.rpt]
}
end_routed_stage eco $markers
