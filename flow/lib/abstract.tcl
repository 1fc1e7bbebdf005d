# Views of a placed block for the level above: abstract LEF and Liberty.
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
source $::env(FLOW_DIR)/lib/common.tcl

load_stage place
set_routing
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
