{
  "top": "atu_top",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "atu_top_tb",
    "files": ["tb/atu_neighbor_agent.sv", "tb/atu_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/secded_vectors.hex", "tests/cases/replay_tables.hex", "tests/cases/replay_requests.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=replay", "+test=recover", "+test=stride", "+test=queue",
                 "+test=tableops", "+test=invalidate", "+test=ring", "+test=reset", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=cases"]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": ["atu_slice", "fakeram7_64x28", "fakeram7_128x64", "fakeregfile_32x46", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/atu_top_func.sdc"]},
  "goal": {"figure": "bench_translations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
