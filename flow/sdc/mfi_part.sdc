# Timing constraints of the partition mfi_part

# The mode files set ::sdc_mode and source this file. Read alone, as the flow
# reads it, it gives the functional clock and leaves test_mode and scan_en
# free, so that placement and repair see the shift paths as well.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# Clock
set clk_period [expr {$::sdc_mode in {shift capture} ? 40.0 : 10.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
if {$::sdc_mode eq "shift"} {
  # Shift holds scan mode on. Every chain flop takes its scan input and the
  # reset synchronizer is bypassed, so only chain and reset paths are timed.
  set_case_analysis 1 [get_ports test_mode]
  # Shift enable is held on, as the tester drives it for the whole load.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$::sdc_mode eq "capture"} {
  # Capture holds scan mode on. scan_en falls after the last shift edge and
  # rises after the capture edge, so it is timed as a port with its tree.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$::sdc_mode ne "flow"} {
  # Functional and BIST modes hold scan mode off. Only the functional D
  # paths and the synchronized reset are timed.
  set_case_analysis 0 [get_ports test_mode]
  # Shift enable is held off outside scan, so the clock gates follow their
  # functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.020 [all_outputs]

# Every port is registered on both sides, so each side gets half the period,
# less its own uncertainty, in every mode and for all four placements.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set port_budget [expr {0.5 * $clk_period}]

# Reset, registered in the top
set_input_delay {*}$clk_outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]

# Load
set load_inputs [get_ports {ld_valid ld_frame* ld_addr* ld_data*}]
set_input_delay {*}$clk_outside -max $port_budget $load_inputs
set_input_delay {*}$clk_outside -min 0.0 $load_inputs

# Hypothesis broadcast
set broadcast_inputs [get_ports {hyp_valid hyp_first hyp_last hyp_index* hyp_entry*}]
set_input_delay {*}$clk_outside -max $port_budget $broadcast_inputs
set_input_delay {*}$clk_outside -min 0.0 $broadcast_inputs

# Peak readout
set readout_inputs [get_ports {pk_req pk_cell*}]
set_input_delay {*}$clk_outside -max $port_budget $readout_inputs
set_input_delay {*}$clk_outside -min 0.0 $readout_inputs
set readout_outputs [get_ports {pk_valid pk_hyp* pk_mag*}]
set_output_delay {*}$clk_outside -max $port_budget $readout_outputs
set_output_delay {*}$clk_outside -min 0.0 $readout_outputs

# Memory BIST
set bist_inputs [get_ports {bist_en bist_op* bist_addr* bist_pattern* bist_clear}]
set_input_delay {*}$clk_outside -max $port_budget $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max $port_budget [get_ports bist_fail*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports bist_fail*]

# Scan
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_outside -max $port_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]
