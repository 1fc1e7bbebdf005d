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
set cts_options {}
if {[info exists cts_sink_buffer]} {
  lappend cts_options -sink_clustering_buffer $cts_sink_buffer
}
if {[info exists cts_tree_buffer]} {
  lappend cts_options -tree_buf $cts_tree_buffer
}
if {[info exists cts_dummy_loads] && !$cts_dummy_loads} {
  lappend cts_options -dont_use_dummy_load
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets {*}$cts_options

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

# With cts_leaf_buffer, cts_chain_buffer or cts_inner_buffer set, the
# builder's buffers are resized after it has built the tree. Given a list
# of sizes, the builder takes the largest at every level of the top's tree:
# in run 19 its 425 tree and delay buffers were all buf_16 and drew 4.07 mW
# of the top's own 6.43 mW. Copies C to I below are run 19's placed top,
# built on with these steps one at a time (records of runs 13 to 15 and
# after, section "Before run 20").
# - A leaf is a tree buffer whose loads are all sequential cells, besides
#   the builder's dummy loads (clkload*), which stay on it. One that drives
#   a partition, a macro or another buffer is no leaf. Counted as loads,
#   the dummy loads kept 171 more leaves at buf_16 (copy D).
# - A chain buffer of the builder drives the next one alone, so its delay
#   changes little with its size; the trim below measures what it gives.
#   Chains above a partition's clock pin keep buf_16: they balance the
#   partitions among themselves, and resized they spread the pins by
#   0.144 ns at global route, against 0.079 ns (copy C).
# - An inner buffer drives other tree buffers alone, runs free of the clock
#   gates and has no partition below it: the levels of the flops' H-tree,
#   whose buf_16 repeaters on 150 um of wire drew 22 to 25 uW each (copy D).

# A buffer whose clock comes from the root through buffers alone, not
# through a clock gate
proc free_running {inst} {
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set above [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$above getMaster] getName]]} {
      return 0
    }
    set net [[$above findITerm A] getNet]
  }
  return 1
}
proc resize_tree_buffers {leaf_buffer chain_buffer inner_buffer} {
  set block [ord::get_db_block]
  set leaves 0
  set chains 0
  set inner 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_* $name]} {
      if {$chain_buffer ne "" && ![above_partition $inst]} {
        $inst swapMaster [[ord::get_db] findMaster $chain_buffer]
        incr chains
      }
      continue
    }
    if {$leaf_buffer eq "" || ![string match clkbuf_* $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [$master isSequential]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops && !$others} {
      $inst swapMaster [[ord::get_db] findMaster $leaf_buffer]
      incr leaves
    } elseif {$inner_buffer ne "" && !$flops && $others
              && [string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]
              && ![above_partition $inst] && [free_running $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $inner_buffer]
      lappend ::resized_inner [$inst getName]
      incr inner
    }
  }
  puts "Cts: $leaves leaf buffers resized to $leaf_buffer, $chains delay buffers to $chain_buffer, $inner inner buffers to $inner_buffer"
}
set resized_inner {}
if {[info exists cts_leaf_buffer] || [info exists cts_chain_buffer] || [info exists cts_inner_buffer]} {
  resize_tree_buffers [expr {[info exists cts_leaf_buffer] ? $cts_leaf_buffer : ""}] \
    [expr {[info exists cts_chain_buffer] ? $cts_chain_buffer : ""}] \
    [expr {[info exists cts_inner_buffer] ? $cts_inner_buffer : ""}]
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

# At the top, the tree builder balances its own flops against the
# partitions' clock pins plus the latency in the partition's Liberty view,
# and with the gated partition of release 1.1 that left the top's flops
# 0.35 ns after the partitions' in flat timing (run 19), over the skew
# limit. A block that sets partition_flop_latency_ns, the mean latency
# from a partition's clock pin to its flops on this stage's estimates,
# shortens each of the builder's delay chains by as much as brings its
# flops' mean to the partitions' pins plus that latency. The chains are
# built again from chain_cells, so the step is that of the finest cell
# rather than a whole chain stage (0.148 ns in run 20), and a chain that is
# short already grows. Chains that lead to a partition's clock pin stay.
proc trim_delay_chains {latency} {
  lassign [clock_arrivals] flops macros partitions
  lassign [spread $flops] first last mean
  lassign [spread $partitions] pin_first pin_last pin_mean
  set excess [expr {$mean - $pin_mean - $latency}]
  puts [format "Cts: flops' mean %.3f ns, partitions' pins %.3f ns, %.3f ns over the partition's latency" \
    $mean $pin_mean $excess]
  lassign [shift_delay_chains [expr {-$excess}] {estimate_parasitics -placement}] chains cells
  puts [format "Cts: delay chains shortened by %.3f ns, %d chains of %d cells left" $excess $chains $cells]
  return 1
}

if {[info exists partition_flop_latency_ns]} {
  if {[trim_delay_chains $partition_flop_latency_ns]} {
    lassign [clock_arrivals] flops macros partitions
    lassign [spread $flops] first last mean
    lassign [spread $partitions] pin_first pin_last pin_mean
    puts [format "Cts: after the trim, flops' mean %.3f ns, partitions' pins %.3f to %.3f ns" $mean $pin_first $pin_last]
  }
}

# With late_subtree_limit_ns set, a clock buffer whose flops all arrive
# late, by more than the limit on average against the flops' mean, is hung
# on a tree net near it that switches earlier by about as much. At the top,
# the spectra registers at the spine's west end hang on a branch that the
# H-tree reaches over 1.2 mm of wire, and arrived about 0.5 ns late on
# placement estimates (run 9).
proc clock_subtree_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The first driver above a clock net that is no buffer: a clock gate's
# output or, for the root, the net itself
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc advance_late_subtrees {limit} {
  set block [ord::get_db_block]
  lassign [clock_arrivals] flops
  lassign [spread $flops] first last mean

  # Late subtrees, the largest first
  set late_ones {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [clock_subtree_sinks $net]
    set arrivals {}
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set arrivals {}
        break
      }
      set pin [get_pins -quiet [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    lassign [spread $arrivals] low high subtree_mean
    set late [expr {$subtree_mean - $mean}]
    if {$late > $limit && $low - $mean > $limit / 2} {
      lappend late_ones [list [llength $sinks] $inst $late $sinks]
    }
  }

  set count 0
  set moved {}
  foreach entry [lsort -integer -decreasing -index 0 $late_ones] {
    lassign $entry size inst late sinks
    set name [$inst getName]
    set overlap 0
    foreach sink $sinks {
      if {[dict exists $moved $sink]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }

    # Tree nets near the buffer whose driver switches earlier than its
    # present one by at least the lateness, with room under the fanout
    # limit. What a net gains beyond the lateness is taken up by a chain
    # beside the buffer: skew buffers or, where chain_cells is set, a chain
    # built from those cells.
    set input [$inst findITerm A]
    set parent [$input getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [[$parent_driver getInst] getName]/[[$parent_driver getMTerm] getName]]
    set parent_arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {$parent_arrival eq ""} {
      continue
    }

    # Only nets behind the same clock gate, or the same root
    set source [clock_source $parent]
    lassign [$inst getLocation] x0 y0
    lassign [[$parent_driver getInst] getLocation] x y
    set parent_distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set reach [ord::microns_to_dbu 400]

    # The buffer's own ancestors are candidates too: they lie about as far
    # from it as its present driver does
    set candidates $::clock_tree_nets
    set ancestor $parent
    while {[set driver [$ancestor getFirstOutput]] ne "NULL" \
        && [regexp {^sg13g2_(buf_|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set ancestor [[[$driver getInst] findITerm A] getNet]
      if {$ancestor eq "NULL"} {
        break
      }
      lappend candidates $ancestor
    }
    set best ""
    set best_error [expr {$late / 2}]
    foreach net $candidates {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net eq $parent || [llength [$net getITerms]] > 8} {
        continue
      }
      set driver_inst [$driver getInst]
      if {$driver_inst eq $inst || [chain_net $net]} {
        continue
      }
      lassign [$driver_inst getLocation] x y
      set distance [expr {max(0, abs($x - $x0) + abs($y - $y0) - $parent_distance)}]
      if {$distance > $reach || [clock_source $net] ne $source} {
        continue
      }
      set pin [get_pins -quiet [$driver_inst getName]/[[$driver getMTerm] getName]]
      set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
      if {$arrival eq ""} {
        continue
      }
      set gain [expr {$parent_arrival - $arrival}]
      if {[info exists ::chain_cells]} {
        set masters [chain_masters [expr {$gain - $late}]]
        set filled 0.0
        foreach master $masters {
          set filled [expr {$filled + [dict get $::chain_cells $master]}]
        }
      } else {
        set stages [expr {max(0, int(round(($gain - $late) / $::skew_buffer_delay_ns)))}]
        set masters [lrepeat $stages $::skew_buffer]
        set filled [expr {$stages * $::skew_buffer_delay_ns}]
      }
      set error [expr {abs($late - $gain + $filled) + 0.1 * $distance / $reach \
        + 0.005 * [llength $masters]}]
      if {$error < $best_error} {
        set best [list $net $masters $gain]
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best net masters gain
    set target [$net getName]
    $input disconnect
    foreach master $masters {
      set chain [odb::dbInst_create $block [[ord::get_db] findMaster $master] [unique_name tree_delay]]
      set output [odb::dbNet_create $block [$chain getName]_net]
      $output setSigType CLOCK
      $chain setLocation $x0 $y0
      $chain setPlacementStatus PLACED
      [$chain findITerm A] connect $net
      [$chain findITerm X] connect $output
      set net $output
    }
    $input connect $net
    foreach sink $sinks {
      dict set moved $sink 1
    }
    puts [format "Cts: %s, %d flops late by %.3f ns, hung on %s, %.3f ns earlier, through %d chain cells" \
      $name $size $late $target $gain [llength $masters]]
    incr count
  }
  return $count
}
if {[info exists late_subtree_limit_ns]} {
  set clock_tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]]} {
      lappend clock_tree_nets $net
    }
  }
  for {set pass 0} {$pass < 3 && [advance_late_subtrees $late_subtree_limit_ns]} {incr pass} {
    estimate_parasitics -placement
  }
  read_constraints
  estimate_parasitics -placement
}

# The late subtrees hang on inner nets, and a resized inner buffer that took
# them on goes back to the root buffer's size. On copy E one buf_8 so
# loaded had a slew of 0.22 ns at this stage and 0.43 ns routed, and the
# top's flops spread 0.21 ns wider routed than at global route.
proc restore_loaded_inner {buffer slew_limit} {
  set restored 0
  foreach name $::resized_inner {
    set slew [get_property [get_pins $name/X] slew_max]
    if {$slew eq "" || $slew > $slew_limit} {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $buffer]
      puts [format "Cts: %s back to %s, slew %s ns" $name $buffer $slew]
      incr restored
    }
  }
  return $restored
}
if {[llength $resized_inner] && [restore_loaded_inner $cts_root_buffer $cts_inner_slew_limit_ns]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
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
      if {$driver eq "NULL" || [llength [$net getITerms]] + [llength $entries] > 9 || [chain_net $net]} {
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
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [chain_net $net]} {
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

  # The timer keeps the clock network it found before the branches, so a
  # branch buffer's output counted as unclocked until the SDC was read again
  read_constraints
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
