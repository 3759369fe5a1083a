{
  "top": "fbc_tile",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_icg.sv",
    "rtl/fbc_ycocg.sv",
    "rtl/fbc_planes.sv",
    "rtl/fbc_sbbuf_entry.sv",
    "rtl/fbc_sbbuf.sv",
    "rtl/fbc_compact.sv",
    "rtl/fbc_offsets.sv",
    "rtl/fbc_tile_ctrl.sv",
    "rtl/fbc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fbc_tile_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/fbc_ref_pkg.sv",
      "tb/fbc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flat +seed=2",
      "+test=worst +seed=3",
      "+test=case5 +seed=4",
      "+test=dr12 +seed=5",
      "+test=slots +seed=6",
      "+test=grants +seed=11",
      "+test=backpressure +seed=7",
      "+test=reset +seed=8",
      "+test=mixed +seed=9",
      "+test=mixed +seed=10",
      "+test=interleave31 +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "flow/constraints/fbc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
