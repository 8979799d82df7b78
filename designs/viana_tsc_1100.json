{
  "top": "viana_tsc",
  "files": [
    "rtl/tsc_cfg_cdc.sv",
    "rtl/tsc_cfg_stream.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_correlator.sv",
    "rtl/tsc_history.sv",
    "rtl/tsc_input.sv",
    "rtl/tsc_lane.sv",
    "rtl/tsc_lms.sv",
    "rtl/tsc_loader.sv",
    "rtl/tsc_regs.sv",
    "rtl/tsc_reset_sync.sv",
    "rtl/tsc_sram_256x128.sv",
    "rtl/tsc_sram_256x64.sv",
    "rtl/tsc_sync.sv",
    "rtl/tsc_through.sv",
    "rtl/viana_tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "viana_tsc_tb",
    "files": ["tb/tsc_bench_pkg.sv", "tb/viana_tsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=datapath",
      "+test=config,trim_step +cases=tests/cases/trim_back",
      "+test=core_reset",
      "+test=config_reset",
      "+test=sequence",
      "+test=gaps,rounding",
      "+test=trim_step",
      "+test=convergence",
      "+test=mode_and_loads"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/viana_tsc.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
