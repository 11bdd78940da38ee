{
  "top": "hortensia_ibt",
  "files": [
    "build/low_power/rtl/ibt_clock_gate.sv",
    "build/low_power/rtl/ibt_sync.sv",
    "build/low_power/rtl/ibt_reset_sync.sv",
    "build/low_power/rtl/ibt_bank_ram.sv",
    "build/low_power/rtl/ibt_mask_ram.sv",
    "build/low_power/rtl/ibt_update_lane.sv",
    "build/low_power/rtl/ibt_accumulate_lane.sv",
    "build/low_power/rtl/ibt_mask_unit.sv",
    "build/low_power/rtl/ibt_event_queue.sv",
    "build/low_power/rtl/ibt_band_split.sv",
    "build/low_power/rtl/ibt_sweep_ctrl.sv",
    "build/low_power/rtl/ibt_image_scan.sv",
    "build/low_power/rtl/ibt_threshold.sv",
    "build/low_power/rtl/ibt_rate_trigger.sv",
    "build/low_power/rtl/ibt_report.sv",
    "build/low_power/rtl/ibt_ring_node.sv",
    "build/low_power/rtl/ibt_regs.sv",
    "build/low_power/rtl/hortensia_ibt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibt_tb",
    "files": [
      "build/low_power/tb/ibt_tb_ports.sv",
      "build/low_power/tb/ibt_tb_pkg.sv",
      "build/low_power/tb/ibt_tb_bench.sv",
      "build/low_power/tb/ibt_tb_tests.sv",
      "build/low_power/tb/ibt_port_checks.sv",
      "build/low_power/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/low_power/tests/cases",
      "build/low_power/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/low_power/",
      "+test=latency +vector_root=build/low_power/",
      "+test=resets +vector_root=build/low_power/",
      "+test=transfers +vector_root=build/low_power/",
      "+test=backpressure +vector_root=build/low_power/",
      "+test=ticks +vector_root=build/low_power/",
      "+test=ring +vector_root=build/low_power/",
      "+test=mask +vector_root=build/low_power/",
      "+test=energy +vector_root=build/low_power/",
      "+test=rate +vector_root=build/low_power/",
      "+test=science +vector_root=build/low_power/",
      "+test=vectors +vector_root=build/low_power/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibt_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/low_power.mk",
    "sdc": [
      "constraints/hortensia_ibt.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a TM-CFAR Processor using Field Programmable Gate Array (FPGA), sections 2 and 3"
    ]
  }
}
