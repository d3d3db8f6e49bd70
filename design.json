{
  "top": "ele",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ele_tb",
    "files": ["tb/ele_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=conflicts", "+test=tile", "+test=edges",
                 "+test=reset_core", "+test=reset_ring", "+test=reset_both +seed=1", "+test=reset_both +seed=2",
                 "+test=ring", "+test=frame", "+test=small"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ele_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/ele_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
