{
  "top": "smr_lane",
  "files": [
    "rtl/smr_pkg.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_recip.sv",
    "rtl/smr_lane.sv",
    "rtl/smr_lane_depth.sv",
    "rtl/smr_lane_fifo.sv",
    "rtl/smr_lane_filter.sv",
    "rtl/smr_lane_fragment.sv",
    "rtl/smr_lane_lookup.sv",
    "rtl/smr_lane_raster.sv",
    "rtl/smr_lane_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.524,
      "target_ns": 9.524
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "smr_lane_tb",
    "files": [
      "tb/smr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pass1",
      "+test=pass2",
      "+test=alternate",
      "+test=stalls",
      "+test=gaps",
      "+test=corners1",
      "+test=corners2",
      "+test=clamps1",
      "+test=clamps2",
      "+test=rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smr_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/smr_lane/config.mk",
    "sdc": [
      "flow/sdc/smr_lane.func.sdc"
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
