{
  "top": "baltoro_phs",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2, "target_ns": 1.2},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "phs_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/plan.rst",
  "model": "tb/phs_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/baltoro_phs_func.sdc", "sdc/baltoro_phs_shift.sdc"]},
  "goal": {"figure": "bench_dispatch_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
