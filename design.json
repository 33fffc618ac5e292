{
  "top": "uwb_analyzer",
  "files": ["rtl/uwb_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_adc", "period_ns": 0.801282, "target_ns": 0.801282},
    {"port": "clk_host", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_adc_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_host_n", "active": "low", "sync": false}],
  "bench": {"top": "uwb_analyzer_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": []},
  "spec": "doc/specification.rst",
  "model": "model/uwb_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cir_cycles_per_pass", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
