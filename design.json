{
  "top": "dep_core",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9009},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/dep_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/dep_core/config.mk", "sdc": ["constraints/dep_core_func.sdc"]},
  "goal": {"figure": "bench_pair_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
