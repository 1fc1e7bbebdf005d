# Antenna diodes at the block edges, global route, repair on routed parasitics
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set corners {slow fast}
set clock_tree_built 1

load_stage cts
set_routing

# A diode beside the pin or gate given, on the net given
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set name edge_diode_[incr ::edge_diodes]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set edge_diodes 0

# A partition's abstract carries no antenna areas, so the level above cannot
# see the gates behind the partition's pins. Each input gets a diode beside
# its pin, and at the top each gate that a partition drives gets one.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
switch $edge_diode_rule {
  inputs {
    foreach bterm [$block_db getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
      add_diode $net $x $y
    }
  }
  partition_loads {
    foreach inst [$block_db getInsts] {
      if {[[$inst getMaster] getName] ne $partition_master} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
            continue
          }
          lassign [$cell getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Groute: $edge_diodes edge diodes"

# SRAM inputs whose wiring inside the macro already gives a large antenna
# ratio get a diode beside the pin. The flow's antenna check leaves that
# wiring out, and the kit's stricter deck read up to 254 on such pins in the
# GDS of run 8, against the limit of 200.
proc high_ratio_pins {lef limit} {
  set file [open $lef]
  set pins {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio]} {
      if {$ratio > $limit} {
        lappend pins $pin
      }
      set pin ""
    }
  }
  close $file
  return $pins
}
set sram_diodes 0
foreach master $sram_masters {
  set lef [lsearch -inline $macro_lefs */$master.lef]
  set pins [high_ratio_pins $lef 30]
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      add_diode [$iterm getNet] $x $y
      incr sram_diodes
    }
  }
}
puts "Groute: $sram_diodes SRAM input diodes"
global_connect
detailed_placement

# Global route. The router writes its congestion report only when it
# overflows, so a report left from an earlier run is deleted first.
set congestion_report $report_dir/groute_congestion.rpt
file delete -force $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations 50 \
  -verbose
estimate_parasitics -global_routing
report_stage groute_initial

# At the top, the delay chains are trimmed once more on global-route
# parasitics. In run 20 these read the latency from the partitions' pins to
# the top's flops' mean within 0.06 ns (slow) and 0.02 ns (fast) of flat
# timing after routing, where the tree stage's placement estimates were
# 0.27 ns short at the slow corner. chain_trim_targets gives that latency
# as aimed at the slow corner and the least one allowed at the fast corner.
# The chains' cells are slower at the slow corner, relative to the fast one,
# than the partition's tree, so the top's flops cannot meet the partitions'
# at every corner. They are set a little ahead at the slow corner for room
# under the skew limit, and kept from running so far ahead at the fast
# corner that the flops' mean leaves the SRAMs too little lead.
proc latency_to_partitions {} {
  set flops {}
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] in $::sram_masters} {
      continue
    }
    set arrivals [corner_arrivals $pin]
    if {![llength $arrivals]} {
      continue
    }
    if {[$master isBlock]} {
      lappend pins $arrivals
    } else {
      lappend flops $arrivals
    }
  }
  set latency {}
  foreach index {0 1} {
    set flop_mean [lindex [spread [lmap item $flops {lindex $item $index}]] 2]
    set pin_mean [lindex [spread [lmap item $pins {lindex $item $index}]] 2]
    lappend latency [expr {$flop_mean - $pin_mean}]
  }
  return $latency
}

proc reroute_changed_nets {} {
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_report
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc trim_chains_to_partitions {targets} {
  lassign [latency_to_partitions] slow fast
  set chain_slow 0.0
  set chain_fast 0.0
  foreach chain [delay_chains] {
    lassign [chain_delay $chain] chain_slow_delay chain_fast_delay
    set chain_slow [expr {$chain_slow + $chain_slow_delay}]
    set chain_fast [expr {$chain_fast + $chain_fast_delay}]
  }
  if {$chain_slow <= 0} {
    puts "Groute: no delay chain to trim"
    return 0
  }
  set ratio [expr {$chain_fast / $chain_slow}]
  set change [expr {[dict get $targets slow] - $slow}]
  if {$fast + $change * $ratio < [dict get $targets fast]} {
    set change [expr {([dict get $targets fast] - $fast) / $ratio}]
  }
  puts [format "Groute: latency to the top's flops %.3f ns slow, %.3f ns fast; chains changed by %.3f ns (fast %.3f ns)" \
    $slow $fast $change [expr {$change * $ratio}]]
  if {abs($change) < 0.015} {
    return 0
  }
  global_route -start_incremental
  lassign [shift_delay_chains $change reroute_changed_nets] chains cells
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_report
  estimate_parasitics -global_routing
  lassign [latency_to_partitions] slow fast
  puts [format "Groute: %d chains of %d cells, latency to the top's flops %.3f ns slow, %.3f ns fast" \
    $chains $cells $slow $fast]
  return 1
}
# The tree builder balances the gated branches against the free ones only
# coarsely, and hangs a few flops on upper levels of the tree. Leaf nets
# whose flops all arrive early by more than the skew target get a buffer.
# This is done on global-route parasitics, because placement estimates put
# the tree's arrivals up to 0.15 ns away from the extracted ones.
proc delay_early_leaves {buffer delay} {
  set arrivals {}
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [[$iterm getNet] getName]
    dict lappend arrivals $net [get_property $pin arrival_max_rise]
    dict lappend sinks $net $pin
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
  set count 0
  dict for {net times} $arrivals {
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$first < $latest - $::skew_target_ns && $last + $delay < $latest} {
      set block [ord::get_db_block]
      set name skew_buffer_[incr ::skew_buffers]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      set x 0
      set y 0
      foreach pin [dict get $sinks $net] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $leaf
      }
      set sink_count [llength [dict get $sinks $net]]
      $inst setLocation [expr {$x / $sink_count}] [expr {$y / $sink_count}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect [$block findNet $net]
      [$inst findITerm X] connect $leaf
      incr count
    }
  }
  puts "Groute: $count early leaf nets delayed"
  return $count
}
set skew_buffers 0

# Repair on routed parasitics, then route the changed nets again
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct \
  -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 10 \
  -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Skew last: the resizer stops on the new nets (EST-0104) if it runs after
# them, and the few flops that are moved later only gain hold. The chains
# are trimmed after the early leaves are delayed, which raised the top's
# flops' mean by 0.09 ns in copy K, and before the macros are judged
# against that mean.
estimate_parasitics -global_routing
global_route -start_incremental
set delayed [delay_early_leaves $skew_buffer $skew_buffer_delay_ns]
if {[info exists chain_trim_targets]} {
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  trim_chains_to_partitions $chain_trim_targets
  global_route -start_incremental
}
incr delayed [delay_early_macros $skew_buffer $skew_buffer_delay_ns $macro_lead_limit_ns \
  $macro_lead_min_ns]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Antennas by diodes, with the router's guides
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Overflow: the router stops on it, and leaves markers in the report
set overflow 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set overflow [regexp -all {<item>|violation} [read $file]]
  close $file
}
if {$overflow} {
  fail "global route left $overflow congestion markers, see $congestion_report"
}

# Checks
check_macros
check_supplies
check_unconstrained
stop_on_failures groute

report_stage groute
set file [open $report_dir/groute.summary.rpt a]
puts $file "overflow $overflow"
puts $file "edge_diodes $edge_diodes"
close $file
write_stage groute
save_picture groute
