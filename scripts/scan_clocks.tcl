# Clock port of every flop of one block, traced in the database from the
# flop's clock pin back through the clock tree's buffers, inverters and
# clock gates to a port. Prints "clock <instance> <port>" for each flop and
# fails on a cell on the way that it does not know.
#
# Environment: CLOCKS_DB (final database), CLOCKS_BLOCK (its block name)

read_db $::env(CLOCKS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(CLOCKS_BLOCK)} {
  puts "Error: $::env(CLOCKS_DB) holds [$block getName], not $::env(CLOCKS_BLOCK)"
  exit 1
}

# The input that carries the clock through a cell of the tree: a clock
# gate's CLK, or the only signal input of a buffer, inverter or delay cell
proc clock_input {inst} {
  set master [$inst getMaster]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  if {[regexp {gcp_} [$master getName]]} {
    return CLK
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc trace_clock {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set bterms [$net getBTerms]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      if {[llength $bterms] == 1} {
        return [[lindex $bterms 0] getName]
      }
      return "undriven"
    }
    set inst [$driver getInst]
    set pin [clock_input $inst]
    if {$pin eq ""} {
      return "unknown:[[$inst getMaster] getName]"
    }
    set iterm [$inst findITerm $pin]
  }
  return "too_deep"
}

set flops 0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^sg13g2_s?df} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    puts "Error: flop [$inst getName] of [$master getName] has no CLK pin"
    exit 1
  }
  set port [trace_clock $clock_pin]
  if {![regexp {^[a-z_]+$} $port] || $port in {unconnected undriven too_deep}} {
    incr unknown
  }
  puts "clock [$inst getName] $port"
  incr flops
}
puts "clocks_done $flops $unknown"
