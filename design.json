{
  "top": "pfc_top",
  "files": [
    "rtl/common/pfc_pkg.sv",
    "rtl/common/pfc_sync.sv",
    "rtl/common/pfc_reset_sync.sv",
    "rtl/common/pfc_clock_gate.sv",
    "rtl/mem/pfc_mem_way.sv",
    "rtl/mem/pfc_mem_ref.sv",
    "rtl/mem/pfc_mem_stash.sv",
    "rtl/mem/pfc_mem_evq.sv",
    "rtl/part/*.sv",
    "rtl/ctrl/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfc_tb",
    "files": ["tb/pfc_model_pkg.sv", "tb/pfc_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=mbist",
      "+test=mbist_fault +fault_fakeram_256x128 +fault_fakeregfile_64x64",
      "+test=mbist_fault +fault_fakeregfile_32x46 +fault_fakeram7_128x64",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=seed_write",
      "+test=backpressure",
      "+test=races",
      "+test=ring",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pfc_model_pkg.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": "models/fakeram_256x128.sv"},
    {"name": "fakeregfile_32x46", "model": "models/fakeregfile_32x46.sv"},
    {"name": "fakeram7_128x64", "model": "models/fakeram7_128x64.sv"},
    {"name": "fakeregfile_64x64", "model": "models/fakeregfile_64x64.sv"},
    {"name": "pfc_part", "hardened": "designs/pfc_part.json"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/pfc_top/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
