{
  "top": "atu_slice",
  "files": ["rtl/lib/atu_clock_gate.sv", "rtl/lib/atu_sram_keys.sv", "rtl/lib/atu_sram_way.sv", "rtl/lib/atu_rf_queue.sv",
            "rtl/lib/fakeram7_64x28.sv", "rtl/lib/fakeram7_128x64.sv", "rtl/lib/fakeregfile_32x46.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "atu_top_tb",
    "files": ["rtl/lib/atu_sync.sv", "rtl/lib/atu_sram_dir.sv", "rtl/lib/atu_sram_leaf.sv", "rtl/lib/fakeram_256x64.sv",
              "rtl/lib/fakeram7_256x256.sv", "rtl/top/*.sv", "tb/atu_neighbor_agent.sv", "tb/atu_top_tb.sv"],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": ["tests/cases/secded_vectors.hex", "tests/cases/replay_tables.hex", "tests/cases/replay_requests.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=replay", "+test=recover", "+test=stride", "+test=queue",
                 "+test=tableops", "+test=invalidate", "+test=ring", "+test=reset", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=cases"]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": ["fakeram7_64x28", "fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/atu_slice_func.sdc"]},
  "goal": {"figure": "bench_translations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
