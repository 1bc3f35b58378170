{
  "top": "rha",
  "files": [
    "rtl/rha_sync.sv",
    "rtl/rha_reset_sync.sv",
    "rtl/rha_clock_mux.sv",
    "rtl/rha_clock_gate.sv",
    "rtl/rha_sram_256x64.sv",
    "rtl/rha_sram_256x128.sv",
    "rtl/rha_lane.sv",
    "rtl/rha_align.sv",
    "rtl/rha_decode.sv",
    "rtl/rha_dispatch.sv",
    "rtl/rha_bank.sv",
    "rtl/rha_status.sv",
    "rtl/rha_collect.sv",
    "rtl/rha_core.sv",
    "rtl/rha.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rxclk0", "period_ns": 1.881, "target_ns": 1.881},
    {"port": "rxclk1", "period_ns": 1.881, "target_ns": 1.881},
    {"port": "rxclk2", "period_ns": 1.881, "target_ns": 1.881},
    {"port": "rxclk3", "period_ns": 1.881, "target_ns": 1.881},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low"},
    {"port": "lane1_rst_n", "active": "low"},
    {"port": "lane2_rst_n", "active": "low"},
    {"port": "lane3_rst_n", "active": "low"}
  ],
  "bench": {
    "top": "rha_tb",
    "files": ["tb/rha_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=samebank",
      "+test=lanes",
      "+test=skew_slow",
      "+test=rows",
      "+test=saturate",
      "+test=drops",
      "+test=ordering",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=align"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rha_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rha_func.sdc"]},
  "goal": {"figure": "bench_records_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
