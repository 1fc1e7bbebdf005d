# deliberate test bug: the partition's supply pins shrink to the south end of
# the westmost TopMetal1 strap of each rail, a tenth of its length. With the
# whole strap kept, run 19's gated partition dropped only 1.10% (limit 1.5%).
read_db build/mfi_part/final.odb
set block [ord::get_db_block]

foreach name {VDD VSS} {
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      set west ""
      foreach box [$pin getBoxes] {
        if {$west eq "" || [$box xMin] < [lindex $west 1]} {
          set west [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      lassign $west layer x0 y0 x1 y1
      set west [list $layer $x0 $y0 $x1 [expr {$y0 + (($y1 - $y0) / 100) * 10}]]
      odb::dbBox_create $pin {*}$west
      $pin setPlacementStatus FIRM
      puts "$name: pin kept at x [lindex $west 1] to [lindex $west 3], y [lindex $west 2] to [lindex $west 4]"
    }
  }
}

write_db build/mfi_part/final.odb
