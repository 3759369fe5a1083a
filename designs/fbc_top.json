{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_icg.sv",
    "rtl/fbc_sync2.sv",
    "rtl/fbc_sync2_noreset.sv",
    "rtl/fbc_rst_sync.sv",
    "rtl/fbc_skid.sv",
    "rtl/fbc_quad_port.sv",
    "rtl/fbc_sram_2p128x64.sv",
    "rtl/fbc_sram_256x128.sv",
    "rtl/fbc_sram_64x21.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_clamp.sv",
    "rtl/fbc_spine_stage.sv",
    "rtl/fbc_hdr_arb.sv",
    "rtl/fbc_hdr_cache.sv",
    "rtl/fbc_reg_cdc.sv",
    "rtl/fbc_regs.sv",
    "rtl/fbc_pwr_seq.sv",
    "rtl/fbc_ycocg.sv",
    "rtl/fbc_planes.sv",
    "rtl/fbc_sbbuf_entry.sv",
    "rtl/fbc_sbbuf.sv",
    "rtl/fbc_compact.sv",
    "rtl/fbc_offsets.sv",
    "rtl/fbc_tile_ctrl.sv",
    "rtl/fbc_tile.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/fbc_ref_pkg.sv",
      "tb/fbc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=orders +seed=2",
      "+test=backpressure +seed=3",
      "+test=sleep +seed=4",
      "+test=resets +seed=5",
      "+test=regs +seed=6",
      "+test=hdrcoll +seed=7",
      "+test=hdrqueue +seed=8",
      "+test=drain_lanes_last +seed=9",
      "+test=regreset +seed=10",
      "+test=regrace +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fbc_tile",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "flow/constraints/fbc_top_func.sdc"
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
