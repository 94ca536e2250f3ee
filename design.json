{
  "top": "dslash_top",
  "files": ["rtl/lib/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dslash_tb",
    "files": ["tb/dslash_case_pkg.sv", "tb/dslash_flow_pkg.sv", "tb/dslash_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=fullrate", "+test=workload", "+test=boundary",
                 "+test=rounding", "+test=backtoback", "+test=reset",
                 "+test=gaps +seed=1", "+test=largest +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/dslash_model.py",
  "macros": ["fakeram_256x64", "dslash_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/dslash_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
