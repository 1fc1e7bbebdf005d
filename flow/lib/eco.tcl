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
set eco_macro_delays {{sg13g2_buf_4 0.14 0.058}}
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
# move lies inside the specification's 0 to 0.3 ns. The window and target
# are set with the margins above, where a block's eco.tcl may change them.
#
# The window is that of the slow corner. With eco_fast_lead_low_ns set, a
# lead under it at the fast corner (early arrivals scaled to the late
# derate) moves the branch too. Run 20's banks led their partition's flops
# by 0.074 to 0.087 ns at the slow corner and by 0.029 to 0.043 ns at the
# fast one in flat timing, and the tree nets within reach lie about 0.13 or
# 0.29 ns ahead of the flops there, so a net may be taken together with up
# to two delay buffers at the macro's clock pin (eco_macro_delays: each
# cell with its delay there at the slow and fast corners). The present net
# counts as a candidate too, so that a macro that leads by too much is
# delayed at its pin (run 17's top led its first table macro by 0.360 ns
# after routing, with no tree net within reach of its branch).
# With apply 0 it only counts the branches that it would change.
proc retarget_sram_branches {apply} {
  set block [ord::get_db_block]
  set slow_flops {}
  set fast_flops {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrivals [corner_arrivals $pin]
    if {[llength $arrivals]} {
      lappend slow_flops [lindex $arrivals 0]
      lappend fast_flops [lindex $arrivals 1]
    }
  }
  set mean [lindex [spread $slow_flops] 2]
  set fast_mean [lindex [spread $fast_flops] 2]
  set fast_low [expr {[info exists ::eco_fast_lead_low_ns] ? $::eco_fast_lead_low_ns : -1e30}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sram_branch_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set arrivals {}
    set macro_pins {}
    foreach net [tree_nets $output] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set arrivals [corner_arrivals $pin]
          lappend macro_pins $iterm
        }
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    set lead [expr {$mean - [lindex $arrivals 0]}]
    set fast_lead [expr {$fast_mean - [lindex $arrivals 1]}]
    if {$lead >= $::eco_lead_low_ns && $lead <= $::eco_lead_high_ns && $fast_lead >= $fast_low} {
      continue
    }
    set input [$inst findITerm A]
    set parent [$input getNet]
    set parent_driver [$parent getFirstOutput]
    set parent_pin [get_pins [[$parent_driver getInst] getName]/[[$parent_driver getMTerm] getName]]
    lassign [corner_arrivals $parent_pin] parent_arrival parent_fast
    lassign [$inst getLocation] x0 y0
    lassign [[$parent_driver getInst] getLocation] x y
    set parent_distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set reach [expr {$parent_distance + [ord::microns_to_dbu 150]}]

    # A macro's A_CLK and A_BIST_CLK share one net, which gets any delay
    set macro_nets [lsort -unique [lmap iterm $macro_pins {$iterm getNet}]]
    set delays [list {{} 0.0 0.0}]
    if {[llength $macro_nets] == 1} {
      foreach delay $::eco_macro_delays {
        lassign $delay cell slow fast
        lappend delays [list [list $cell] $slow $fast] \
          [list [list $cell $cell] [expr {2 * $slow}] [expr {2 * $fast}]]
      }
    }

    set best ""
    set best_error 1e30
    set downstream [tree_nets $output]
    foreach net [concat [list $parent] [tree_nets [clock_root_net $parent]]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ($net ne $parent && ($net in $downstream || [llength [$net getITerms]] > 8
          || [chain_net $net]))} {
        continue
      }
      set macro_load 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_load 1
        }
      }
      if {$macro_load && $net ne $parent} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $reach} {
        continue
      }
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set driver_arrivals [expr {$pin eq "" ? {} : [corner_arrivals $pin]}]
      if {![llength $driver_arrivals]} {
        continue
      }
      set net_lead [expr {$lead + $parent_arrival - [lindex $driver_arrivals 0]}]
      set net_fast [expr {$fast_lead + $parent_fast - [lindex $driver_arrivals 1]}]
      foreach delay $delays {
        lassign $delay cells slow fast
        set new_lead [expr {$net_lead - $slow}]
        set new_fast [expr {$net_fast - $fast}]
        set error [expr {abs($new_lead - $::eco_lead_target_ns) + 0.01 * [llength $cells] \
          + 0.05 * max(0, $distance - $parent_distance) / double($reach)}]
        if {$new_lead < $::eco_lead_low_ns || $new_lead > $::eco_lead_high_ns || $new_fast < $fast_low} {
          set error [expr {$error + 1.0}]
        }
        if {$error < $best_error} {
          set best [list $net $cells $new_lead $new_fast]
          set best_error $error
        }
      }
    }
    if {$best eq "" || $best_error >= 1.0} {
      if {!$apply} {
        puts [format "Eco: %s leads by %.3f ns (fast %.3f ns), no tree net within reach moves it into the window" \
          [$inst getName] $lead $fast_lead]
      }
      continue
    }
    lassign $best net cells new_lead new_fast
    incr moved
    if {!$apply} {
      continue
    }
    if {$net ne $parent} {
      $input disconnect
      $input connect $net
    }
    foreach cell $cells {
      insert_macro_delay $macro_pins $cell
    }
    puts [format "Eco: %s led by %.3f ns (fast %.3f ns), now on %s%s, for about %.3f ns (fast %.3f ns)" \
      [$inst getName] $lead $fast_lead [$net getName] \
      [expr {[llength $cells] ? " behind [join $cells { and }] at the macro" : ""}] $new_lead $new_fast]
  }
  return $moved
}

# The net at the top of the tree a net belongs to
proc clock_root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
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
