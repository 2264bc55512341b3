{
  "top": "baltoro_phs",
  "files": ["rtl/phs_pkg.sv", "rtl/phs_sync.sv", "rtl/phs_reset_sync.sv", "rtl/phs_clock_gate.sv", "rtl/phs_ram_1r1w_128x64.sv", "rtl/phs_ram_sp_64x256.sv", "rtl/phs_skid.sv", "rtl/phs_bit_map.sv", "rtl/phs_lookup.sv", "rtl/phs_ctx_update.sv", "rtl/phs_pending.sv", "rtl/phs_release.sv", "rtl/phs_core_select.sv", "rtl/phs_dispatch.sv", "rtl/phs_counters.sv", "rtl/phs_regs.sv", "rtl/phs_apb_if.sv", "rtl/phs_apb_cdc.sv", "rtl/baltoro_phs.sv"],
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
