{
  "top": "mfi_part",
  "files": [
    "rtl/mfi_pkg.sv",
    "rtl/mfi_reset_sync.sv",
    "rtl/mfi_clock_gate.sv",
    "rtl/mfi_sram_1024x32.sv",
    "rtl/mfi_part_schedule.sv",
    "rtl/mfi_part_banks.sv",
    "rtl/mfi_part_lane.sv",
    "rtl/mfi_part_peak.sv",
    "rtl/mfi_part_collar.sv",
    "rtl/mfi_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mfi_tb",
    "files": [
      "rtl/mfi_sync.sv",
      "rtl/mfi_sram_256x64.sv",
      "rtl/mfi_top_reset.sv",
      "rtl/mfi_top_distributor.sv",
      "rtl/mfi_top_table.sv",
      "rtl/mfi_top_sequencer.sv",
      "rtl/mfi_top_merge.sv",
      "rtl/mfi_top_apb.sv",
      "rtl/mfi_top_mbist.sv",
      "rtl/mfi_top.sv",
      "tb/mfi_sram_models.sv",
      "tb/mfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=table_writes",
      "+test=backpressure +seed=2",
      "+test=bist_midwindow +seed=3",
      "+test=resync +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=apb_map +seed=8",
      "+test=bist_faults +seed=9",
      "+test=test_mode +seed=10"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/mfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mfi_part/setup.tcl",
    "sdc": [
      "flow/sdc/mfi_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_integrate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
