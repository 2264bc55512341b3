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
  "bench": {"top": "phs_tb", "files": ["tb/phs_model.sv", "tb/phs_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload",
                         "+test=long_message",
                         "+test=latency",
                         "+test=r2_order,s1_no_payload,r10_handler_entry,consecutive,table_update",
                         "+test=r3_append_race,r4_deep_count,s4_overflow,overflow_bits,pending_full,dispatch_stop",
                         "+test=r5_back_to_back,s2_cluster,s3_keep,pick_backup,load_saturation,spill_off,spill_write",
                         "+test=full_set,protocol_errors,parked_fetch",
                         "+test=r8_random_ready,r8_reset_offer,read_at_reset,answer_at_reset",
                         "+test=r6_core_reset,s5_reset_drain,s6_reset_write,reset_pulse,stopped_clock_reset",
                         "+test=r6_apb_reset,apb_reset_pulse,table_write_at_apb_reset",
                         "+test=r7_seed,registers,age,reuse_age_zero,reuse_age_one",
                         "+test=notice_holds_finish,stall_on_write,release_gap,forward_edge_6,software_waits,release_neighbour"]},
  "spec": "doc/plan.rst",
  "model": "tb/phs_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/baltoro_phs_func.sdc", "sdc/baltoro_phs_shift.sdc"]},
  "goal": {"figure": "bench_dispatch_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
