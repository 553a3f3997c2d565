{
  "top": "cire4",
  "files": [
    "rtl/cire_sync.sv",
    "rtl/cire_reset_sync.sv",
    "rtl/cire_clock_gate.sv",
    "rtl/cire_sram_512x64.sv",
    "rtl/cire_sram_256x16.sv",
    "rtl/cire_evt_in.sv",
    "rtl/cire_angle_tables.sv",
    "rtl/cire_raster_lane.sv",
    "rtl/cire_accum.sv",
    "rtl/cire_rotator.sv",
    "rtl/cire_conv_lane.sv",
    "rtl/cire_divider.sv",
    "rtl/cire_post.sv",
    "rtl/cire_rl_seq.sv",
    "rtl/cire_img_out.sv",
    "rtl/cire_ahb.sv",
    "rtl/cire_cdc_bridge.sv",
    "rtl/cire_regs.sv",
    "rtl/cire.sv",
    "rtl/cire4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cire_tb",
    "files": [
      "tb/cire_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=asymmetric +seed=2",
      "+test=flat +seed=3",
      "+test=core_reset +seed=4",
      "+test=refusals +seed=5",
      "+test=resets +seed=6",
      "+test=ratio_limits +seed=7",
      "+test=kernel_change +seed=8",
      "+test=k15 +seed=9",
      "+test=reset_assertion +seed=10",
      "+test=resets +seed=11"
    ],
    "defines": {
      "CIRE_DUT": "cire4"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/cire_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cire.sdc"
    ]
  },
  "goal": {
    "figure": "event_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
