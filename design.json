{
  "top": "ilf",
  "files": ["rtl/ilf_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6667, "target_ns": 0.6667},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/ilf_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ilf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
