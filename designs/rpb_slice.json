{
  "top": "rpb_slice",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rpb_tb",
    "files": ["rtl/top/*.sv", "model/*.sv", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpb_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rpb_slice/config.mk", "sdc": ["flow/sdc/rpb_slice.func.sdc"]},
  "goal": {"figure": "bench_release_cells_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
