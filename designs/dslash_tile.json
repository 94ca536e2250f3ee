{
  "top": "dslash_tile",
  "files": ["rtl/lib/dslash_clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dslash_tb",
    "files": ["rtl/lib/dslash_bank.sv", "rtl/lib/dslash_reset_sync.sv", "rtl/top/*.sv", "tb/dslash_case_pkg.sv", "tb/dslash_flow_pkg.sv", "tb/dslash_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": ["+test=fullrate", "+test=workload", "+test=boundary",
                 "+test=rounding", "+test=backtoback", "+test=reset",
                 "+test=gaps +seed=1", "+test=largest +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/dslash_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/dslash_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
