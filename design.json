{
  "top": "speke_tsr",
  "files": [
    "rtl/tsr_sync.v",
    "rtl/tsr_reset_sync.v",
    "rtl/tsr_clock_gate.v",
    "rtl/tsr_clock_mask.v",
    "rtl/tsr_sram_512x64.v",
    "rtl/tsr_sram_512x32.v",
    "rtl/tsr_sram_256x32.v",
    "rtl/tsr_pad_in.v",
    "rtl/tsr_pad_out.v",
    "rtl/tsr_in_port.v",
    "rtl/tsr_timebase.v",
    "rtl/tsr_ingest.v",
    "rtl/tsr_flow.v",
    "rtl/tsr_cfg.v",
    "rtl/tsr_psi_rx.v",
    "rtl/tsr_psi_build.v",
    "rtl/tsr_sched.v",
    "rtl/tsr_pbuf.v",
    "rtl/tsr_out.v",
    "rtl/tsr_core.v",
    "rtl/speke_tsr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ref_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "in0_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in1_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in2_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in3_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in4_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in5_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in6_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "in7_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsr_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=psi",
      "+test=resets",
      "+test=aborts",
      "+test=quota",
      "+test=rate",
      "+test=slow",
      "+test=input",
      "+test=sections",
      "+test=testmode",
      "+test=errors"
    ],
    "seconds": 47
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsr_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
