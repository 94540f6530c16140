{
  "top": "mortirolo_bpc",
  "files": [
    "build/respin/rtl/bpc_pkg.sv",
    "build/respin/rtl/bpc_sync.sv",
    "build/respin/rtl/bpc_reset_sync.sv",
    "build/respin/rtl/bpc_clock_gate.sv",
    "build/respin/rtl/bpc_sram_1p512x64.sv",
    "build/respin/rtl/bpc_sram_1p512x32.sv",
    "build/respin/rtl/bpc_sram_2p256x16.sv",
    "build/respin/rtl/bpc_regs.sv",
    "build/respin/rtl/bpc_core_regs.sv",
    "build/respin/rtl/bpc_mask_prop.sv",
    "build/respin/rtl/bpc_scaler.sv",
    "build/respin/rtl/bpc_mq_qe_table.sv",
    "build/respin/rtl/bpc_mq_byte_out.sv",
    "build/respin/rtl/bpc_mq_coder.sv",
    "build/respin/rtl/bpc_lane_summary.sv",
    "build/respin/rtl/bpc_lane_column.sv",
    "build/respin/rtl/bpc_lane_scan.sv",
    "build/respin/rtl/bpc_lane_coder.sv",
    "build/respin/rtl/bpc_lane_op_fifo.sv",
    "build/respin/rtl/bpc_lane_output.sv",
    "build/respin/rtl/bpc_lane.sv",
    "build/respin/rtl/bpc_merge.sv",
    "build/respin/rtl/mortirolo_bpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "respin_tb",
    "files": [
      "eco/respin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/respin_workload",
      "tests/cases/respin_causal",
      "tests/cases/respin_underrun"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=respin_workload +stream",
      "+case=respin_causal",
      "+case=respin_underrun"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_coefficient",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
