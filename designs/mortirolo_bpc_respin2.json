{
  "top": "mortirolo_bpc",
  "files": [
    "build/respin2/rtl/bpc_pkg.sv",
    "build/respin2/rtl/bpc_sync.sv",
    "build/respin2/rtl/bpc_reset_sync.sv",
    "build/respin2/rtl/bpc_clock_gate.sv",
    "build/respin2/rtl/bpc_sram_1p512x64.sv",
    "build/respin2/rtl/bpc_sram_1p512x32.sv",
    "build/respin2/rtl/bpc_sram_2p256x16.sv",
    "build/respin2/rtl/bpc_regs.sv",
    "build/respin2/rtl/bpc_core_regs.sv",
    "build/respin2/rtl/bpc_mask_prop.sv",
    "build/respin2/rtl/bpc_scaler.sv",
    "build/respin2/rtl/bpc_mq_qe_table.sv",
    "build/respin2/rtl/bpc_mq_byte_out.sv",
    "build/respin2/rtl/bpc_mq_coder.sv",
    "build/respin2/rtl/bpc_lane_summary.sv",
    "build/respin2/rtl/bpc_lane_column.sv",
    "build/respin2/rtl/bpc_lane_scan.sv",
    "build/respin2/rtl/bpc_lane_coder.sv",
    "build/respin2/rtl/bpc_lane_op_fifo.sv",
    "build/respin2/rtl/bpc_lane_output.sv",
    "build/respin2/rtl/bpc_lane.sv",
    "build/respin2/rtl/bpc_merge.sv",
    "build/respin2/rtl/mortirolo_bpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
    "top": "mortirolo_bpc_tb",
    "files": [
      "build/respin2/tb/mortirolo_bpc_tb.sv"
    ],
    "inc": [
      "eco"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/mixed",
      "tests/cases/framing",
      "tests/cases/dwt_order",
      "tests/cases/deep_flat",
      "tests/cases/r2_sequence",
      "tests/cases/random_1",
      "tests/cases/random_2",
      "tests/cases/random_3",
      "tests/cases/respin_workload",
      "tests/cases/respin_causal",
      "tests/cases/respin_underrun",
      "tests/cases/respin_underrun_clear"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +laneoff=cycle",
      "+test=resets +seed=2 +laneoff=resets",
      "+test=config +seed=3 +laneoff=registers",
      "+test=framing +seed=4 +respin=respin_underrun",
      "+test=dwt_order +seed=5 +respin=respin_workload +stream +laneoff=rate",
      "+test=deep_flat +seed=6 +replays=2 +laneoff=sweep",
      "+test=r2 +seed=7 +respin=respin_causal",
      "+test=idle +seed=8 +respin=respin_underrun_clear +laneoff=idle",
      "+test=random +case=random_1 +seed=9",
      "+test=random +case=random_2 +seed=10 +laneoff=cycle",
      "+test=random +case=random_3 +seed=11"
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
