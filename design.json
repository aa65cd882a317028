{
  "top": "lobelia_dpi",
  "files": [
    "rtl/dpi_pkg.sv",
    "rtl/dpi_bank_ram.sv",
    "rtl/dpi_class_map.sv",
    "rtl/dpi_clock_gate.sv",
    "rtl/dpi_dispatch.sv",
    "rtl/dpi_engine.sv",
    "rtl/dpi_match_arb.sv",
    "rtl/dpi_meta_merge.sv",
    "rtl/dpi_meta_update.sv",
    "rtl/dpi_regs.sv",
    "rtl/dpi_reporter.sv",
    "rtl/dpi_reset_sync.sv",
    "rtl/dpi_slice.sv",
    "rtl/dpi_slice_cfg.sv",
    "rtl/dpi_sync.sv",
    "rtl/dpi_table_load.sv",
    "rtl/dpi_window_ram.sv",
    "rtl/dpi_window_store.sv",
    "rtl/lobelia_dpi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lobelia_dpi_tb",
    "files": ["tb/lobelia_dpi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passes",
      "+test=pauses",
      "+test=framing",
      "+test=backpressure,record_burst",
      "+test=reset_traffic",
      "+test=reset_access",
      "+test=tables",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpi_model.py",
  "macros": [
    {"name": "dpi_slice"},
    {"name": "fakeram_256x64", "model": ["models/fakeram_256x64.sv"]},
    {"name": "fakeregfile_64x64", "model": ["models/fakeregfile_64x64.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/lobelia_dpi.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
