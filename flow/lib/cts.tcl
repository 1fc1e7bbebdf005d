# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set corners {slow fast}

load_stage place
set_routing
estimate_parasitics -placement

# The tree builder gives SRAMs a macro tree of their own, which clocked them
# up to 0.35 ns after the flops that drive them and made their input hold
# the worst. Their clock pins leave the tree here and join it again below.
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels -apply_ndr none -repair_clock_nets

# Where a gated branch has its sinks in a short, wide strip, the builder
# drops the inner levels of its H-tree and the root drives up to 16 leaf
# buffers, over Liberty's fanout limit. Such nets get one more level, a
# buffer for each group of loads in order along the strip.
proc split_wide_clock_nets {buffer limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }]
    if {[llength $loads] <= $limit} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set name clkbuf_split_[incr ::split_buffers]
      set split [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $leaf
      }
      $split setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $split setPlacementStatus PLACED
      [$split findITerm A] connect $net
      [$split findITerm X] connect $leaf
    }
    incr count
  }
  return $count
}
set split_buffers 0
while {[set split [split_wide_clock_nets $cts_root_buffer 8]]} {
  puts "Cts: $split clock nets over the fanout limit split"
}
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement

# The SDC is read again with the tree in place, so that the port budgets
# count from the registers' mean clock arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# Nets of the tree below a root net, through its buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Each SRAM's clock pins go to the nearest net of the register tree whose
# driver switches between macro_lead_min_ns and macro_lead_max_ns ahead of
# the flops' mean arrival, and which has room for them under the fanout limit
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  lassign [clock_arrivals] flops
  lassign [spread $flops] first last mean
  set by_inst {}
  foreach entry $::detached {
    lassign $entry iterm net
    dict lappend by_inst [[$iterm getInst] getName] $entry
  }
  dict for {name entries} $by_inst {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach net [tree_nets [$block findNet $root]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] + [llength $entries] > 9} {
        continue
      }
      set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival < $mean - $::macro_lead_max_ns \
          || $arrival > $mean - $::macro_lead_min_ns} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [$block findNet $root]
      puts "Warning: no tree net in the lead window for $name, left on $root"
    }
    foreach entry $entries {
      [lindex $entry 0] connect $best
    }
    puts [format "Cts: %s clocked from %s, %.0f um away" $name [$best getName] \
      [expr {$best_distance / 1000.0}]]
  }
}

# With sram_clock_branch set, each SRAM gets a clock branch of its own: a
# buffer beside its clock pins, fed from the tree net that brings the pins'
# lead nearest macro_lead_target_ns. At the top the table macros sit at the
# spine's ends, far from any tree net in the lead window, and a long wire on
# a shared leaf net was timed 0.2 ns differently by placement estimates and
# by extraction (run 8). Nets are tried nearest first, each on placement
# estimates.
proc branch_sram_clocks {buffer tries} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  lassign [clock_arrivals] flops
  lassign [spread $flops] first last mean
  set by_inst {}
  foreach entry $::detached {
    lassign $entry iterm net
    dict lappend by_inst [[$iterm getInst] getName] $entry
  }
  dict for {name entries} $by_inst {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set branch_name [unique_name sram_branch]
    set branch [odb::dbInst_create $block $master $branch_name]
    set leaf [odb::dbNet_create $block ${branch_name}_net]
    $leaf setSigType CLOCK
    foreach entry $entries {
      [lindex $entry 0] connect $leaf
    }
    $branch setLocation $pin_x $pin_y
    $branch setPlacementStatus PLACED
    [$branch findITerm X] connect $leaf
    set input [$branch findITerm A]
    set pin [get_pins [$branch getName]/A]
    set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]

    # Candidates: drivers early enough for a buffer and the lead, with room
    set candidates {}
    foreach net [tree_nets [$block findNet $root]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
        continue
      }
      set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$driver_pin eq ""} {
        continue
      }
      set arrival [get_property $driver_pin arrival_max_rise]
      if {$arrival eq "" || $arrival > $mean - $::macro_lead_min_ns} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set best ""
    set best_error 1e30
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]] {
      lassign $candidate distance net
      $input connect $net
      estimate_parasitics -placement
      set lead [expr {$mean - [get_property $macro_pin arrival_max_rise]}]
      $input disconnect
      set error [expr {abs($lead - $::macro_lead_target_ns)}]
      if {$lead < $::macro_lead_min_ns || $lead > $::macro_lead_max_ns} {
        set error [expr {$error + 1.0}]
      }
      if {$error < $best_error} {
        set best [list $net $lead $distance]
        set best_error $error
      }
    }
    if {$best eq ""} {
      set best [list [$block findNet $root] 0.0 0]
      puts "Warning: no tree net early enough for $name, its branch hangs on $root"
    }
    lassign $best net lead distance
    $input connect $net
    puts [format "Cts: %s clocked through %s from %s, %.0f um away, lead %.3f ns" $name \
      $branch_name [$net getName] [expr {$distance / 1000.0}] $lead]
  }
}
if {[info exists sram_clock_branch]} {
  branch_sram_clocks $sram_clock_branch $sram_clock_tries
} else {
  attach_sram_clocks
}
estimate_parasitics -placement

# SRAMs that lead by too much are delayed here already, ahead of hold repair
delay_early_macros $skew_buffer $skew_buffer_delay_ns $macro_lead_placed_limit_ns \
  $macro_lead_placed_floor_ns
global_connect
detailed_placement
estimate_parasitics -placement
report_stage cts_macros

# Repair
repair_design -slew_margin $repair_margin_pct -cap_margin $repair_margin_pct \
  -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 10 \
  -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Checks
check_macros
check_supplies
check_unconstrained
stop_on_failures cts

report_stage cts

# The top's share of the insertion ends at the partitions' clock pins
set summary [exec cat $report_dir/cts.summary.rpt]
if {![regexp -line {^partition_pin_ns \S+ (\S+)} $summary -> insertion]} {
  regexp -line {^insertion_ns (\S+)} $summary -> insertion
}
regexp -line {^flop_skew_ns (\S+)} $summary -> skew
puts [format "Cts: insertion %s ns against %.1f, flop skew %s ns against %.1f" \
  $insertion $insertion_target_ns $skew $skew_target_ns]
write_stage cts
save_picture cts
