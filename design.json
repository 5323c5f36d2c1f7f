{
  "top": "smr_top",
  "files": [
    "rtl/smr_pkg.sv",
    "rtl/smr_axi_regs.sv",
    "rtl/smr_bank.sv",
    "rtl/smr_clock_divider.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_clock_mux.sv",
    "rtl/smr_clock_reset.sv",
    "rtl/smr_control.sv",
    "rtl/smr_fe_broadcast.sv",
    "rtl/smr_fe_intake.sv",
    "rtl/smr_fe_plane.sv",
    "rtl/smr_fe_setup.sv",
    "rtl/smr_fe_strip.sv",
    "rtl/smr_fe_transform.sv",
    "rtl/smr_front_end.sv",
    "rtl/smr_hub.sv",
    "rtl/smr_hub_arbiter.sv",
    "rtl/smr_hub_depth.sv",
    "rtl/smr_hub_grant.sv",
    "rtl/smr_hub_lookup.sv",
    "rtl/smr_hub_phase.sv",
    "rtl/smr_lane.sv",
    "rtl/smr_lane_depth.sv",
    "rtl/smr_lane_fifo.sv",
    "rtl/smr_lane_filter.sv",
    "rtl/smr_lane_fragment.sv",
    "rtl/smr_lane_lookup.sv",
    "rtl/smr_lane_raster.sv",
    "rtl/smr_lane_setup.sv",
    "rtl/smr_readout.sv",
    "rtl/smr_recip.sv",
    "rtl/smr_reset_pipe.sv",
    "rtl/smr_sram.sv",
    "rtl/smr_sync.sv",
    "rtl/smr_top.sv"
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
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smr_tb",
    "files": [
      "tb/smr_tb.sv",
      "tb/smr_tb_axi_check.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_tiles",
      "+test=stalls +seed=1",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=border",
      "+test=near +case=near,clamps,far_clamp",
      "+test=grazing +case=grazing,sun_limit +pass_gap=600",
      "+test=same_pixel",
      "+test=realign"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/smr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "smr_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/smr_top/config.mk",
    "sdc": [
      "flow/sdc/smr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
