{
  "top": "rpb_slice",
  "files": [
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpb_tb",
    "files": [
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=modes +seed=2 +next=limits +next_seed=3",
      "+test=ready +seed=4 +next=chains +next_seed=5 +pool_starve",
      "+test=resets +seed=6",
      "+test=sweep +seed=7",
      "+test=sweep +seed=8 +reg_phase_ns=6.8 +reg_period_ns=10.013",
      "+test=random +seed=9",
      "+test=random +seed=10 +reg_phase_ns=4.1",
      "+test=contexts +seed=11",
      "+test=contexts +seed=12 +reg_phase_ns=7.3",
      "+test=register_reset +seed=13",
      "+test=drop_in_frame +seed=14 +next=drain_switch +next_seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpb_slice/config.mk",
    "sdc": [
      "flow/sdc/rpb_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
