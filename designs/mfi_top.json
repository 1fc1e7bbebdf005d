{
  "top": "mfi_top",
  "files": [
    "rtl/mfi_pkg.sv",
    "rtl/mfi_sync.sv",
    "rtl/mfi_reset_sync.sv",
    "rtl/mfi_clock_gate.sv",
    "rtl/mfi_sram_1024x32.sv",
    "rtl/mfi_sram_256x64.sv",
    "rtl/mfi_part_schedule.sv",
    "rtl/mfi_part_banks.sv",
    "rtl/mfi_part_lane.sv",
    "rtl/mfi_part_peak.sv",
    "rtl/mfi_part_collar.sv",
    "rtl/mfi_part.sv",
    "rtl/mfi_top_reset.sv",
    "rtl/mfi_top_distributor.sv",
    "rtl/mfi_top_table.sv",
    "rtl/mfi_top_sequencer.sv",
    "rtl/mfi_top_merge.sv",
    "rtl/mfi_top_apb.sv",
    "rtl/mfi_top_mbist.sv",
    "rtl/mfi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mfi_tb",
    "files": ["tb/mfi_sram_models.sv", "tb/mfi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=table_writes",
      "+test=backpressure +seed=2",
      "+test=bist_midwindow +seed=3",
      "+test=resync +seed=4",
      "+test=reset_core,reset_table_write +seed=5",
      "+test=reset_apb,reset_table_write +seed=6",
      "+test=reset_both,reset_access +seed=7",
      "+test=apb_map,reset_access +seed=8",
      "+test=bist_faults +seed=9",
      "+test=test_mode +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfi_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "mfi_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mfi_top/setup.tcl", "sdc": ["flow/sdc/mfi_top.sdc"]},
  "goal": {"figure": "bench_integrate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
