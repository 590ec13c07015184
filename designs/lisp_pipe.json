{
  "top": "lisp_pipe",
  "files": ["rtl/lisp_pkg.sv", "rtl/lib/*.sv", "rtl/pipe/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "lisp_pipe_tb", "files": ["tb/lisp_pipe_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/lisp_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lisp_pipe.mk", "sdc": ["flow/sdc/lisp_pipe.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
