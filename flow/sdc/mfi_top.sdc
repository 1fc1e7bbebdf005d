# Timing constraints of the top level mfi_top

# The mode files set ::sdc_mode and source this file. Read alone, as the flow
# reads it, it gives the functional clocks and leaves test_mode and
# test_scan_en free, so that placement and repair see the shift paths as well.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set shift [expr {$::sdc_mode eq "shift"}]
set tester [expr {$::sdc_mode in {shift capture}}]

# Core clock
set clk_period [expr {$tester ? 40.0 : 10.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
set pclk_period [expr {$tester ? 40.0 : 20.0}]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
if {$shift} {
  # Shift holds scan mode on. Every chain flop takes its scan input and the
  # reset synchronizers are bypassed, so only chain and reset paths are timed.
  set_case_analysis 1 [get_ports test_mode]
  # Shift enable is held on, as the tester drives it for the whole load.
  set_case_analysis 1 [get_ports test_scan_en]
} elseif {$::sdc_mode eq "capture"} {
  # Capture holds scan mode on as well. The tester lowers test_scan_en after
  # the last shift edge and raises it after the capture edge, so it is timed
  # as an input below, with its tree to every scan mux and clock gate.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$::sdc_mode ne "flow"} {
  # Functional and BIST modes hold scan mode off. Only the functional D
  # paths and the synchronized resets are timed.
  set_case_analysis 0 [get_ports test_mode]
  # Shift enable is held off outside scan, so the clock gates follow their
  # functional enables.
  set_case_analysis 0 [get_ports test_scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] [get_ports {clk pclk}]]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {res_valid res_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Spectra from the Doppler engine
set spectra_inputs [get_ports {spec_valid spec_first spec_data*}]
set_input_delay {*}$clk_outside -max 4.0 $spectra_inputs
set_input_delay {*}$clk_outside -min 0.2 $spectra_inputs
set_output_delay {*}$clk_outside -max 4.0 [get_ports spec_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports spec_ready]

# Results to the detector
set_input_delay {*}$clk_outside -max 5.0 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.2 [get_ports res_ready]
set results_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_outside -max 5.0 $results_outputs
set_output_delay {*}$clk_outside -min 0.0 $results_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb*}]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.2 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Test pins get 40% of the core period in every mode, which is 16 ns at
# shift. test_bist_start is asynchronous and bounded with the resets below.
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {test_scan_in*}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.2 $test_inputs

# Scan mode and shift enable change only at the tester's 40 ns clock, at
# shift and capture, where they get the 16 ns budget. Elsewhere they are held
# by case analysis, except in the flow, which times them at the 10 ns clock
# from the flops' mean clock arrival: that leaves 9.7 ns against the 23.7 ns
# left at 40 ns, so what the flow repairs also meets shift and capture. With
# a 1 ns budget, as in release 1.0, the later clock arrival of the gated
# design left -0.626 ns on test_mode into the reset tree in run 16, where the
# ECO's repair then stopped on RSZ-0074.
set control_budget [expr {$tester ? 0.4 * $clk_period : 0.0}]
set test_controls [get_ports {test_mode test_scan_en}]
set_input_delay {*}$clk_outside -max $control_budget $test_controls
set_input_delay {*}$clk_outside -min 0.2 $test_controls
set test_outputs [get_ports {test_scan_out* test_bist_done test_bist_pass}]
set_output_delay {*}$clk_outside -max $test_budget $test_outputs
set_output_delay {*}$clk_outside -min 0.0 $test_outputs

# The partitions' ports are timed through their own views

# Asynchronous inputs

# rst_n asserts at once and is released through u_reset.u_core_sync, or acts
# directly in scan. Its paths are bounded to one core period instead of timed.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# No clock launches rst_n, so hold is cut. The release is synchronized, and
# in scan the tester holds the reset while the clocks run.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts at once and is released through u_reset.u_apb_sync, or acts
# directly in scan. Its paths are bounded to one core period instead of timed.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports presetn]
# No clock launches presetn, so hold is cut. The release is synchronized, and
# in scan the tester holds the reset while the clocks run.
set_false_path -hold -from [get_ports presetn]

# test_bist_start is an asynchronous pin that only u_mbist.u_start_sync samples.
# The wire to the first stage is bounded to one core period.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports test_bist_start]
# No clock launches test_bist_start, so hold is cut. Only its rising edge is
# used, after two synchronizer stages.
set_false_path -hold -from [get_ports test_bist_start]

# Crossings between clk and pclk, which are asynchronous outside scan. At
# shift and capture the tester runs both clocks in phase, so every crossing
# is timed there as a path within one clock, with no exception.
if {$::sdc_mode eq "flow"} {
  # The flow keeps hold between the clocks, with their edges aligned as the
  # tester runs them at shift and capture. The capture mode checks hold on
  # every path from APB flops into core flops, D pins included, so repair
  # must see them all.
  set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks pclk]
} elseif {!$tester} {
  # APB to core: the request through u_apb.u_req_sync, and the held access that
  # it qualifies, which settles a pclk cycle before the request can rise.
  set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -to [get_clocks clk]
  # The clocks have no phase relation, so APB to core hold is cut. Every such
  # path ends in a synchronizer or carries data held until the handshake ends.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Core to APB: the acknowledge through u_apb.u_ack_sync, the out-of-reset flag
  # through u_apb.u_alive_sync, and the response held under the acknowledge.
  set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks pclk]
  # The clocks have no phase relation, so core to APB hold is cut. Every such
  # path ends in a synchronizer or carries data held until the handshake ends.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
