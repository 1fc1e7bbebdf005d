# Views of a finished block for the level above: abstract LEF and Liberty.
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
source $::env(FLOW_DIR)/lib/common.tcl
set scan_stitched 1
set clock_tree_built 1

read_libraries
read_db $build_dir/final.odb

# write_timing_model counts the clock port's driving cell into every arc,
# so the SDC is read here with its set_driving_cell lines left out
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
# The nominal extraction at every corner. Views on the corner-scaled copies
# (capacitance x1.12 slow, x0.88 fast) changed the top's placement, and its
# global route then detoured the clock root (attempt 10a). The slow view is
# thus a little fast on the wires of boundary paths and the fast view a
# little slow; flat timing on the sign-off's parasitics judges both levels
# together.
read_spef $build_dir/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
report_clock_latency -include_internal_latency -digits 3 > $report_dir/views_${corner}_latency.rpt
