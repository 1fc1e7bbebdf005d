# Yosys synthesis of one block, driven by the Makefile's environment
yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set cell_lib $::env(SLOW_LIB)

# Cells that mapping must leave alone. The clock gates stay because the RTL
# instantiates sg13g2_slgcp_1 itself, and a black-box instance is never remapped.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Libraries, and views of macros and hardened partitions, which stay black boxes
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# RTL
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis, flat within the block
# Booth encoding of the lane products gave 8% fewer cells and 0.13 ns more
# slack at placement than the plain partial-product array.
synth -top $design -flatten -booth -run :fine
synth -top $design -flatten -run fine:
opt -purge

# Flops keep the names of their registers
yosys rename -wire {t:$*dff*} {t:$*DFF*}

# Mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -liberty $cell_lib {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Reports
tee -o $report_dir/synth_check.rpt check -assert -mapped
tee -o $report_dir/synth_stat.rpt stat -liberty $cell_lib
tee -o $report_dir/synth_stat_logic.rpt stat -liberty $cell_lib \
  t:* t:sg13g2_buf_* %d t:sg13g2_tiehi %d t:sg13g2_tielo %d

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
