{
  "top": "wcp",
  "files": [
    "rtl/wcp_clock_gate.sv",
    "rtl/wcp_reset_sync.sv",
    "rtl/wcp_sram_gain.sv",
    "rtl/wcp_sram_dec.sv",
    "rtl/wcp_sram_tile.sv",
    "rtl/wcp_fbus_pipe.sv",
    "rtl/wcp_axil_regs.sv",
    "rtl/wcp_ingress.sv",
    "rtl/wcp_tvg_curve.sv",
    "rtl/wcp_gain.sv",
    "rtl/wcp_cordic.sv",
    "rtl/wcp_decimator.sv",
    "rtl/wcp_logcomp.sv",
    "rtl/wcp_lane.sv",
    "rtl/wcp_threshold.sv",
    "rtl/wcp_tile.sv",
    "rtl/wcp_bank_ctrl.sv",
    "rtl/wcp_reader.sv",
    "rtl/wcp_packer.sv",
    "rtl/wcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_axi",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_fbus",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fbus_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wcp_tb",
    "files": [
      "tb/wcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=vectors +case=config,commit_race +seed=1",
      "+test=vectors +case=lengths_a,lengths_b +seed=2",
      "+test=vectors +case=roll,curve +seed=3",
      "+test=long +case=long_rows +seed=4",
      "+test=vectors +case=rows +seed=5",
      "+test=gaps +case=gaps +seed=6",
      "+test=reset_core +case=smoke +seed=7",
      "+test=reset_axi +seed=8",
      "+test=reset_min +seed=9",
      "+test=axi,fbus,row_error_reset +seed=11",
      "+test=stall,stall_random +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
