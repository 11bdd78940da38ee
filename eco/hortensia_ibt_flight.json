{
  "top": "hortensia_ibt",
  "files": [
    "build/flight/rtl/ibt_clock_gate.sv",
    "build/flight/rtl/ibt_sync.sv",
    "build/flight/rtl/ibt_reset_sync.sv",
    "build/flight/rtl/ibt_bank_ram.sv",
    "build/flight/rtl/ibt_mask_ram.sv",
    "build/flight/rtl/ibt_update_lane.sv",
    "build/flight/rtl/ibt_mask_unit.sv",
    "build/flight/rtl/ibt_event_queue.sv",
    "build/flight/rtl/ibt_band_split.sv",
    "build/flight/rtl/ibt_sweep_ctrl.sv",
    "build/flight/rtl/ibt_image_scan.sv",
    "build/flight/rtl/ibt_threshold.sv",
    "build/flight/rtl/ibt_rate_trigger.sv",
    "build/flight/rtl/ibt_report.sv",
    "build/flight/rtl/ibt_ring_node.sv",
    "build/flight/rtl/ibt_regs.sv",
    "build/flight/rtl/hortensia_ibt.sv"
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
      "build/flight/tb/ibt_tb_ports.sv",
      "build/flight/tb/ibt_tb_pkg.sv",
      "build/flight/tb/ibt_tb_bench.sv",
      "build/flight/tb/ibt_tb_tests.sv",
      "build/flight/tb/ibt_port_checks.sv",
      "build/flight/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/flight/tests/cases",
      "build/flight/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/flight/",
      "+test=latency +vector_root=build/flight/",
      "+test=resets +vector_root=build/flight/",
      "+test=transfers +vector_root=build/flight/",
      "+test=backpressure +vector_root=build/flight/",
      "+test=ticks +vector_root=build/flight/",
      "+test=ring +vector_root=build/flight/",
      "+test=mask +vector_root=build/flight/",
      "+test=energy +vector_root=build/flight/",
      "+test=rate +vector_root=build/flight/",
      "+test=science +vector_root=build/flight/",
      "+test=vectors +vector_root=build/flight/"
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
    "config": "flow/config.mk",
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
