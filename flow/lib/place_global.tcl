# Global placement and scan stitching
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

load_stage floorplan
set_routing

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Port registers beside their pins. The placer pulls a port's first and last
# registers toward the logic they serve, which at the top is the spine's
# center, so the port paths crossed the spine. Each cluster (the logic
# between the ports and their registers, the registers, and the cones into
# those registers) is moved into a box at the core edge beside its pins, in
# the same arrangement, and legalized in the next stage.
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc port_cluster {patterns} {
  set block [ord::get_db_block]
  set cells {}
  set registers {}
  set queue {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
      }
    }
  }

  # Forward from inputs, backward from outputs, through logic to registers
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen [$net getName] $direction]} {
      continue
    }
    dict set seen [$net getName] $direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {($direction eq "INPUT" && ![$iterm isInputSignal]) \
          || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
        continue
      }
      if {[sequential $inst]} {
        dict set registers [$inst getName] $inst
        continue
      }
      dict set cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "INPUT" && [$other isOutputSignal]) \
            || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend queue [list $next $direction]
        }
      }
    }
  }

  # The logic cones into the registers found
  set queue {}
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
          && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [sequential $inst]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [concat [dict values $cells] [dict values $registers]]
}

# The box: at the core edge of the side given, as long as the free span of
# core around the pins allows, and deep enough for the cells at the density
# given
proc move_port_cluster {name patterns side density} {
  set block [ord::get_db_block]
  set insts [port_cluster $patterns]
  set area 0
  set pin_low 1e30
  set pin_high -1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        set pin_low [expr {min($pin_low, [$box yMin])}]
        set pin_high [expr {max($pin_high, [$box yMax])}]
      }
    }
  }
  set core [$block getCoreArea]
  set center [expr {($pin_low + $pin_high) / 2}]
  set low [$core yMin]
  set high [$core yMax]
  set halo [ord::microns_to_dbu $::macro_halo]
  set reach [ord::microns_to_dbu 400]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set near [expr {$side eq "west" ? [$box xMin] < [$core xMin] + $reach : [$box xMax] > [$core xMax] - $reach}]
    if {!$near} {
      continue
    }
    if {[$box yMax] <= $center} {
      set low [expr {max($low, [$box yMax] + $halo)}]
    } elseif {[$box yMin] >= $center} {
      set high [expr {min($high, [$box yMin] - $halo)}]
    }
  }
  set height [expr {$high - $low}]
  set width [expr {int($area / $density / $height)}]
  if {$side eq "west"} {
    set left [expr {[$core xMin] + $halo}]
  } else {
    set left [expr {[$core xMax] - $halo - $width}]
  }

  # Same arrangement, scaled into the box
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set dx [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set dy [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  foreach inst $insts x $xs y $ys {
    $inst setLocation [expr {$left + int(($x - $x0) * double($width) / $dx)}] \
      [expr {$low + int(($y - $y0) * double($height - 4000) / $dy)}]
  }
  puts [format "Place: %s, %d cells (%.0f um2) moved into %.1f x %.1f um at the %s edge" \
    $name [llength $insts] [expr {$area / 1e6}] [expr {$width / 1000.0}] \
    [expr {$height / 1000.0}] $side]
}
if {[info exists port_clusters]} {
  foreach {name patterns side} $port_clusters {
    move_port_cluster $name $patterns $side 0.5
  }
}

# Chains follow the placement, so they are stitched now
stitch_scan_chains

# Tie cells next to their loads
repair_tie_fanout sg13g2_tielo/L_LO -separation 5
repair_tie_fanout sg13g2_tiehi/L_HI -separation 5
global_connect

estimate_parasitics -placement

# Checks
check_macros
check_supplies 0
check_unconstrained
stop_on_failures place_global

report_stage place_global
write_stage place_global
save_picture place_global
