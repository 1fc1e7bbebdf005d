# Shared setup and procedures of the stage scripts
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $report_dir

# Runs repeat exactly only with a fixed thread count
set_thread_count $::env(THREADS)

# Slow corner alone up to placement. From the clock tree on, a stage loads
# the slow and fast corners together. The views of a block are written in
# one session for each corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner]
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
proc cell_lib {corner} {
  return $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex [dict get $::corner_names $corner] 0].lib
}
proc macro_corner {corner} {
  return [lindex [dict get $::corner_names $corner] 1]
}

# Global-route derating of each layer, which a block may change. Metal2 and
# Metal3 are derated most, because detailed routing slows down most there.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Block settings: macro views, constraints, layers, scan, clock tree
source $::env(FLOW_DIR)/$block/setup.tcl
source $::env(FLOW_DIR)/$block/clock.tcl

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $::corners] == 1} {
    read_liberty [cell_lib $::corners]
    foreach lib [macro_libs $::corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner [cell_lib $corner]
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# SDC with every unmatched name as an error. OpenSTA only warns when a
# get_* query matches nothing, which would leave the constraint out silently.
proc read_constraints {} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[regexp {not found|no matches|matches nothing} $msg]} {
      ::sta::sta_warn_plain $id $msg
      error "constraint matches nothing: $msg"
    }
    ::sta::sta_warn_plain $id $msg
  }
  set code [catch {read_sdc $::sdc_file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$code} {
    puts "Error: [regsub {^Error: } $result {}]"
    exit 1
  }

  # Liberty's fanout limit, which the kit's files leave to the SDC
  set_max_fanout 8 [current_design]

  # On-chip variation, 5% early and late
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay

  source $::platform_dir/setRC.tcl
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set clock_tree_built 0

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
}

# Layers and tracks
proc set_layers {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_routing {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  dict for {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Lower-left corner in um, on the manufacturing grid
proc place_fixed {inst x y orientation} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orientation
  $inst setLocation [expr {$grid * round([ord::microns_to_dbu $x] / double($grid))}] \
    [expr {$grid * round([ord::microns_to_dbu $y] / double($grid))}]
  $inst setPlacementStatus FIRM
}

# Ports matching the patterns, in the given order and by bit, placed in a
# row from (x, y) in steps of (step_x, step_y) um. Layers take turns, so the
# pitch on each layer is the step times their number.
proc place_port_row {patterns x y step_x step_y layers} {
  set index 0
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap item [get_ports $pattern] {get_full_name $item}]] {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set size [expr {$step_x != 0 ? {0.2 2.0} : {2.0 0.2}}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
      set x [expr {$x + $step_x}]
      set y [expr {$y + $step_y}]
      incr index
    }
  }
  return [list $x $y]
}

# Design rules that must stop the flow
proc fail {message} {
  puts "Error: $message"
  incr ::rule_failures
}

# Unstitched scan inputs (SCD, SCE) are left out until the chains exist
proc check_unconstrained {} {
  set rpt $::report_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $rpt
  set file [open $rpt]
  set lines [split [read $file] "\n"]
  close $file
  set misses [lsearch -all -inline -regexp $lines {^  \S}]
  if {!$::scan_stitched} {
    set misses [lsearch -all -inline -not -regexp $misses {/(SCD|SCE)$}]
  }

  # check_setup also lists endpoints bounded only by set_max_delay (the
  # asynchronous inputs into synchronizers): those are constrained
  set misses [lmap line $misses {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
    if {$pin ne {} && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
    set line
  }]
  if {[llength $misses]} {
    foreach line [lrange $misses 0 19] {
      puts "Error: unconstrained or unclocked: [string trim $line]"
    }
    fail "[llength $misses] items from check_setup, see $rpt"
  }
}
set scan_stitched 0

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    set expected [macro_orientation $inst]
    if {[$inst getOrient] ne $expected} {
      fail "macro $name is [$inst getOrient], expected $expected"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# The orientation that turns a macro's pin edge towards the block's center,
# for a macro at this position
proc macro_orientation {inst} {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [[ord::get_db_block] getCoreArea]
  set above [expr {2 * $center_y > [$core yMin] + [$core yMax]}]
  set east [expr {2 * $center_x > [$core xMin] + [$core xMax]}]
  switch [dict get $::macro_facing [[$inst getMaster] getName]] {
    vertical {
      return [expr {$above ? "R0" : "MX"}]
    }
    corner {
      return [lindex {R0 MY MX R180} [expr {2 * $above + $east}]]
    }
  }
}

# Before legal placement the rails can only be checked as a grid
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are on no supply net"
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      fail "power grid of $net: $result"
    }
  }
}

# Cells and macros over the core
proc block_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

proc stop_on_failures {stage} {
  if {$::rule_failures} {
    write_db $::build_dir/$stage.failed.odb
    puts "Error: $stage failed $::rule_failures design rules"
    exit 1
  }
}
set rule_failures 0

# Extracted parasitics. The sign-off's extraction scales capacitance by
# 1.12 at the slow corner (max RC) and by 0.88 at the fast (min RC), and
# leaves the typical corner nominal; the flow does the same, so that its
# slack follows the sign-off's parasitics. The
# nominal SPEF is written, with a scaled copy for each corner beside it
# (NAME_slow.spef and so on), and the loaded corners read their copies.
set extraction_scale {slow 1.12 typical 1.0 fast 0.88}
proc extract_rc {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  dict for {corner scale} $::extraction_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      puts "Error: $spef has no *C_UNIT 1 PF line to scale"
      exit 1
    }
    set handle [open [corner_spef $spef $corner] w]
    puts -nonewline $handle $scaled
    close $handle
  }
  if {[llength $::corners] == 1} {
    read_spef [corner_spef $spef $::corners]
  } else {
    foreach corner $::corners {
      read_spef -corner $corner [corner_spef $spef $corner]
    }
  }
}
proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

# Router DRC markers, one per violation in the report; -1 without a report
proc count_router_markers {file} {
  if {![file exists $file]} {
    return -1
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Detailed route, then diodes and a reroute for the antennas that the router
# leaves, in up to three rounds. The router's markers go to STAGE_drc.rpt.
proc route_with_antennas {stage} {
  set route_args [list -output_drc $::report_dir/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  # A block may give more rounds or a wider margin (antenna_rounds,
  # antenna_ratio_margin)
  set rounds [expr {[info exists ::antenna_rounds] ? $::antenna_rounds : 3}]
  set margin [expr {[info exists ::antenna_ratio_margin] ? $::antenna_ratio_margin : 10}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $margin
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::report_dir/${stage}_antennas.rpt -report_violating_nets
}

# The checks of a routed stage, its database, its extraction and reports.
# Extraction drops the router's patches, so the database is written first.
proc end_routed_stage {stage markers} {
  if {$markers != 0} {
    fail "the router left $markers DRC markers, see $::report_dir/${stage}_drc.rpt"
  }
  set antennas [check_antennas]
  if {$antennas} {
    fail "$antennas nets break the antenna rules, see $::report_dir/${stage}_antennas.rpt"
  }
  if {![design_is_routed]} {
    fail "the design has unrouted nets"
  }
  global_connect
  check_placement -verbose
  check_macros
  check_supplies
  check_unconstrained
  stop_on_failures $stage

  write_stage $stage
  extract_rc $::build_dir/$stage.spef
  report_stage $stage
  set file [open $::report_dir/$stage.summary.rpt a]
  puts $file "router_drc $markers"
  puts $file "antenna_nets $antennas"
  close $file
  save_picture $stage
}

# Standard cells only, in um2; the cells whose names match the pattern
proc cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Late clock arrival at the slow corner on every sink's rising edge of the
# core clock: flops, SRAMs and partitions apart, since the SRAMs are clocked
# ahead on purpose and a partition's pin leads its own flops
proc clock_arrivals {} {
  set flops {}
  set macros {}
  set partitions {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getName] in $::sram_masters} {
      lappend macros $arrival
    } elseif {[$master isBlock]} {
      lappend partitions $arrival
    } else {
      lappend flops $arrival
    }
  }
  return [list $flops $macros $partitions]
}

proc spread {values} {
  if {![llength $values]} {
    return {0.0 0.0 0.0}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# Nets of the tree below a root net, through its buffers, inverters and
# delay cells
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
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

# A new instance name from a prefix and a number that no instance uses yet
proc unique_name {prefix} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_[incr ::name_index($prefix)]] ne "NULL"} {}
  return ${prefix}_$::name_index($prefix)
}

# A delay buffer in front of a macro's clock pins (a list of iterms on one
# net), placed at the first pin for the detailed placer to legalize
proc insert_macro_delay {pins buffer} {
  set block [ord::get_db_block]
  set name [unique_name macro_delay]
  set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set net [[lindex $pins 0] getNet]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  lassign [[lindex $pins 0] getAvgXY] found x y
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
  [$delay_cell findITerm A] connect $net
  [$delay_cell findITerm X] connect $leaf
  return $delay_cell
}

# A tree buffer with a partition's clock pin anywhere below it
proc above_partition {inst} {
  foreach net [tree_nets [[$inst findITerm X] getNet]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] ni $::sram_masters} {
        return 1
      }
    }
  }
  return 0
}

# A net inside a delay chain: driven by a delay cell, or by a cell of the
# chain that hangs a late subtree higher (tree_delay_*). Such a net takes no
# further load. In copy K two subtrees hung on a tree_delay net, whose buf_4
# then drove 0.23 ns of slew after routing, behind the latest flops of both
# levels. A delay cell is weaker still (see rebuild_chain).
proc chain_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[string match sg13g2_dlygate* [[$inst getMaster] getName]] \
    || [string match tree_delay_* [$inst getName]]}]
}

# Delay chains of the tree builder (delaybuf_*), each cell driving the next
# alone, as lists from the first cell. Chains above a partition's clock pin
# balance the partitions among themselves and are left out.
proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set chain {}
    set cell $inst
    while {1} {
      lappend chain $cell
      set output [[$cell findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set cell [[lindex $loads 0] getInst]
    }
    if {![above_partition $cell]} {
      lappend chains $chain
    }
  }
  return $chains
}

# Late clock arrival at a pin at the slow corner, and at the fast corner.
# The fast corner's is read early (derate 0.95) and scaled to the late
# derate of 1.05, so that both compare with flat timing.
proc corner_arrivals {pin} {
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {$slow eq "" || $fast eq ""} {
    return {}
  }
  return [list $slow [expr {$fast * 1.05 / 0.95}]]
}

# Delay of a chain at the slow and fast corners, from the output that drives
# its first cell to its last cell's output. The wire into the chain counts:
# rebuilt beside its last cell, the chain leaves that wire to the tree buffer
# ahead of it, and measured from the first cell's input, the rebuilt chains
# of copies L to N kept the wire's delay on top of their aim (0.2 to 0.5 ns
# behind the top's register tree in copy N).
proc chain_delay {chain} {
  set input [[[lindex $chain 0] findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} {
    set start [get_pins [[lindex $chain 0] getName]/A]
  } else {
    set start [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  set first [corner_arrivals $start]
  set last [corner_arrivals [get_pins [[lindex $chain end] getName]/X]]
  if {![llength $first] || ![llength $last]} {
    return {}
  }
  return [list [expr {[lindex $last 0] - [lindex $first 0]}] [expr {[lindex $last 1] - [lindex $first 1]}]]
}

# The masters for a chain of the wanted delay at the slow corner, from the
# first cell. chain_cells gives each cell's delay as a chain stage: the
# first is the bulk cell, and the chain is as many of those as fit and one
# to three of the others, at least one of them a buffer, which comes last
# and drives the tree. An empty list means that the chain goes altogether.
proc chain_masters {wanted} {
  set bulk [lindex $::chain_cells 0]
  set bulk_delay [lindex $::chain_cells 1]
  set others [lrange $::chain_cells 2 end]
  set tails {}
  foreach {first first_delay} $others {
    lappend tails [list [list $first] $first_delay]
    foreach {second second_delay} $others {
      lappend tails [list [list $first $second] [expr {$first_delay + $second_delay}]]
      foreach {third third_delay} $others {
        lappend tails [list [list $first $second $third] \
          [expr {$first_delay + $second_delay + $third_delay}]]
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}[lmap tail $tails {lindex $tail 1}]]
  if {$wanted < $shortest / 2} {
    return {}
  }
  set most [expr {max(0, int(($wanted - $shortest) / $bulk_delay))}]
  set best {}
  set best_error 1e30
  foreach tail $tails {
    lassign $tail cells tail_delay
    if {![string match sg13g2_buf_* [lindex $cells end]]} {
      continue
    }
    for {set count [expr {max(0, $most - 1)}]} {$count <= $most + 1} {incr count} {
      set delay [expr {$tail_delay + $count * $bulk_delay}]
      set error [expr {abs($wanted - $delay) + 0.001 * ($count + [llength $cells])}]
      if {$error < $best_error} {
        set best [concat [lrepeat $count $bulk] $cells]
        set best_error $error
      }
    }
  }
  return $best
}

# Rebuilds a chain on the masters given: cells beyond their number are taken
# out from the front, and missing ones are added in front of the first
proc rebuild_chain {chain masters} {
  set block [ord::get_db_block]
  while {[llength $chain] > [llength $masters]} {
    set chain [lassign $chain cell]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  while {[llength $chain] < [llength $masters]} {
    set head [lindex $chain 0]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] \
      [unique_name delaybuf_chain]]
    set net [odb::dbNet_create $block [$cell getName]_net]
    $net setSigType CLOCK
    set input [$head findITerm A]
    set source [$input getNet]
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    lassign [$head getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set chain [linsert $chain 0 $cell]
  }
  foreach cell $chain master $masters {
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
  }

  # The cells go beside the last one, for the placer to legalize, so that
  # only the tree buffer ahead of the chain drives a long wire. The builder
  # spreads its chains along their route, and in copy L a dlygate4sd3_1 so
  # placed drove 0.63 ns of slew at global route, which put 25 of the top's
  # flops 1.0 ns late.
  if {[llength $chain]} {
    lassign [[lindex $chain end] getLocation] x y
    foreach cell $chain {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  return $chain
}

# The table delay of a chain built from chain_cells, or nothing for a chain
# with other cells (the tree builder's)
proc chain_table_delay {chain} {
  set delay 0.0
  foreach cell $chain {
    set master [[$cell getMaster] getName]
    if {![dict exists $::chain_cells $master]} {
      return ""
    }
    set delay [expr {$delay + [dict get $::chain_cells $master]}]
  }
  return $delay
}

# Every chain's delay at the slow corner changed by the same amount (negative
# to make it shorter). A chain of the tree builder's cells is measured and
# built from chain_cells, and once the parasitics are estimated again it is
# built once more on what it then measures, since a cell's delay in a chain
# differs a little from the table's and the wire into the chain comes on
# top. A chain already built from chain_cells is changed by the table alone:
# at global route the second measure read nets that were not routed again
# yet, and in copy N it grew the chain ahead of the top's register tree by
# 0.37 ns where the trim asked for 0.04 ns less. The parasitics are
# estimated by the command given.
proc shift_delay_chains {change estimate} {
  set plans {}
  foreach chain [delay_chains] {
    set table [chain_table_delay $chain]
    if {$table ne ""} {
      lappend plans [list [rebuild_chain $chain [chain_masters [expr {$table + $change}]]] {} {}]
      continue
    }
    lassign [chain_delay $chain] slow fast
    if {$slow eq ""} {
      fail "delay chain at [[lindex $chain 0] getName] has no clock arrival"
      continue
    }
    set wanted [expr {$slow + $change}]
    set masters [chain_masters $wanted]
    lappend plans [list [rebuild_chain $chain $masters] $wanted $masters]
  }
  {*}$estimate
  set count 0
  set cells 0
  foreach plan $plans {
    lassign $plan chain wanted masters
    if {![llength $chain]} {
      continue
    }
    if {$wanted ne ""} {
      set table [chain_table_delay $chain]
      lassign [chain_delay $chain] slow fast
      if {$slow eq ""} {
        fail "delay chain at [[lindex $chain 0] getName] has no clock arrival"
        continue
      }
      set again [chain_masters [expr {$wanted + $table - $slow}]]
      if {$again ne $masters} {
        set chain [rebuild_chain $chain $again]
      }
    }
    incr count
    incr cells [llength $chain]
  }
  {*}$estimate
  return [list $count $cells]
}

# SRAMs whose clock pin leads the flops' mean by more than limit get a delay
# buffer in front of their clock pins, unless that would leave less than
# floor. The tree net an SRAM hangs on is chosen on placement estimates, and
# the lead grows by about 0.06 ns from there to global route.
proc delay_early_macros {buffer delay limit floor} {
  lassign [clock_arrivals] flops
  lassign [spread $flops] first last mean
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set pins {}
    set earliest 1e30
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set earliest [expr {min($earliest, $arrival)}]
      }
      lappend pins $iterm
    }
    set lead [expr {$mean - $earliest}]
    if {![llength $pins] || $lead <= $limit || $lead - $delay < $floor} {
      continue
    }
    insert_macro_delay $pins $buffer
    puts [format "Clock: %s leads by %.3f ns, delayed" [$inst getName] $lead]
    incr count
  }
  return $count
}

# Worst slack at one corner, negative or not
proc worst_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Reports of a stage
proc report_stage {stage} {
  set prefix $::report_dir/$stage
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $prefix.timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt

  # Register to register alone, since the free test inputs lead the list above
  report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 5 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $prefix.register_paths.rpt

  set file [open $prefix.summary.rpt w]
  if {[llength $::corners] > 1} {
    puts $file "wns_ns [format %.3f [worst_slack slow max]]"
    puts $file "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
    puts $file "hold_wns_ns [format %.3f [worst_slack fast min]]"
    puts $file "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]"
    puts $file "hold_slow_wns_ns [format %.3f [worst_slack slow min]]"
  } else {
    puts $file "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $file "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $file "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  }
  puts $file "utilization_pct [format %.1f [expr {100 * [block_utilization]}]]"
  puts $file "cell_area_um2 [format %.0f [cell_area]]"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $file "hold_buffer_area_um2 [format %.0f [cell_area hold*]]"
    lassign [clock_arrivals] flops macros partitions
    lassign [spread $flops] first last mean
    lassign [spread $macros] macro_first macro_last macro_mean
    puts $file "insertion_ns [format %.3f [expr {max($last, $macro_last)}]]"
    puts $file "flop_skew_ns [format %.3f [expr {$last - $first}]]"
    puts $file "flop_mean_ns [format %.3f $mean]"
    if {[llength $macros]} {
      puts $file "macro_arrival_ns [format {%.3f %.3f} $macro_first $macro_last]"
      puts $file "macro_lead_ns [format %.3f [expr {$mean - $macro_mean}]]"
    }
    if {[llength $partitions]} {
      lassign [spread $partitions] partition_first partition_last
      puts $file "partition_pin_ns [format {%.3f %.3f} $partition_first $partition_last]"
      puts $file "partition_pin_skew_ns [format %.3f [expr {$partition_last - $partition_first}]]"
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        continue
      }
      set clock_input 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_input 1
        }
      }
      if {$clock_input} {
        dict incr masters $master
      }
    }
    puts $file "clock_cells [lsort -stride 2 -index 0 $masters]"
    set power_corner [lindex $::corners 0]
    tee -quiet -file $prefix.power.rpt "report_power -scene $power_corner"
    set power [exec cat $prefix.power.rpt]
    if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
      puts $file "clock_power_mw [format %.3f [expr {1000 * $total}]] $power_corner"
    }
    if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
      puts $file "power_mw [format %.3f [expr {1000 * $total}]] $power_corner"
    }
  }
  close $file
  tee -quiet -file $prefix.cells.rpt {report_cell_usage}
  puts "[string totitle $stage]: [exec cat $prefix.summary.rpt]"
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
}

source $::env(FLOW_DIR)/lib/picture.tcl
