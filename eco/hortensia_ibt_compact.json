{
  "top": "hortensia_ibt",
  "files": [
    "build/compact/rtl/ibt_clock_gate.sv",
    "build/compact/rtl/ibt_sync.sv",
    "build/compact/rtl/ibt_reset_sync.sv",
    "build/compact/rtl/ibt_bank_ram.sv",
    "build/compact/rtl/ibt_mask_ram.sv",
    "build/compact/rtl/ibt_update_lane.sv",
    "build/compact/rtl/ibt_mask_unit.sv",
    "build/compact/rtl/ibt_event_queue.sv",
    "build/compact/rtl/ibt_band_split.sv",
    "build/compact/rtl/ibt_sweep_ctrl.sv",
    "build/compact/rtl/ibt_image_scan.sv",
    "build/compact/rtl/ibt_threshold.sv",
    "build/compact/rtl/ibt_rate_trigger.sv",
    "build/compact/rtl/ibt_report.sv",
    "build/compact/rtl/ibt_ring_node.sv",
    "build/compact/rtl/ibt_regs.sv",
    "build/compact/rtl/hortensia_ibt.sv"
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
      "build/compact/tb/ibt_tb_ports.sv",
      "build/compact/tb/ibt_tb_pkg.sv",
      "build/compact/tb/ibt_tb_bench.sv",
      "build/compact/tb/ibt_tb_tests.sv",
      "build/compact/tb/ibt_port_checks.sv",
      "build/compact/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact/tests/cases",
      "build/compact/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/compact/",
      "+test=latency +vector_root=build/compact/",
      "+test=resets +vector_root=build/compact/",
      "+test=transfers +vector_root=build/compact/",
      "+test=backpressure +vector_root=build/compact/",
      "+test=ticks +vector_root=build/compact/",
      "+test=ring +vector_root=build/compact/",
      "+test=mask +vector_root=build/compact/",
      "+test=energy +vector_root=build/compact/",
      "+test=rate +vector_root=build/compact/",
      "+test=science +vector_root=build/compact/",
      "+test=vectors +vector_root=build/compact/"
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
    "config": "flow/compact.mk",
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
