{
  "top": "iriomote_mmu",
  "files": ["rtl/mmu_pkg.sv", "rtl/reset_sync.sv", "rtl/sync_cell.sv", "rtl/clock_gate.sv",
            "rtl/tlb_ram.sv", "rtl/walk_cache_ram.sv", "rtl/cfg_unit.sv", "rtl/xl_port.sv",
            "rtl/walk_alloc.sv", "rtl/walker.sv", "rtl/walk_cache.sv", "rtl/axi_read_port.sv",
            "rtl/iriomote_mmu.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
             {"port": "clk_noc", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_noc_n", "active": "low", "sync": false}],
  "bench": {"top": "iriomote_mmu_tb", "files": ["tb/mmu_ref_model.sv", "tb/mmu_stimulus.sv", "tb/iriomote_mmu_tb.sv"], "inc": [], "data": [],
            "timescale": "1ns/1ps", "seconds": 40,
            "plusargs": ["+test=workload", "+test=core_reset", "+test=noc_reset", "+test=invalidate,sweep_sets,walk_cache_sets", "+test=merge",
                         "+test=faults", "+test=backpressure,answer_queue,waiting_lookup,answer_backpressure", "+test=config", "+test=model_cex,replay_kept_entry",
                         "+test=random +seed=1", "+test=random +seed=2",
                         "+test=link_reset_skew,fault_retry,hit_rate_misses,toggle_fills,replay_starvation,walk_send_order"]},
  "spec": "doc/interface.rst",
  "model": "tb/mmu_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/iriomote_mmu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
