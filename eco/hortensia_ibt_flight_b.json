{
  "top": "hortensia_ibt",
  "files": [
    "build/flight_b/rtl/ibt_clock_gate.sv",
    "build/flight_b/rtl/ibt_sync.sv",
    "build/flight_b/rtl/ibt_reset_sync.sv",
    "build/flight_b/rtl/ibt_bank_ram.sv",
    "build/flight_b/rtl/ibt_mask_ram.sv",
    "build/flight_b/rtl/ibt_update_lane.sv",
    "build/flight_b/rtl/ibt_mask_unit.sv",
    "build/flight_b/rtl/ibt_event_queue.sv",
    "build/flight_b/rtl/ibt_band_split.sv",
    "build/flight_b/rtl/ibt_sweep_ctrl.sv",
    "build/flight_b/rtl/ibt_image_scan.sv",
    "build/flight_b/rtl/ibt_threshold.sv",
    "build/flight_b/rtl/ibt_rate_trigger.sv",
    "build/flight_b/rtl/ibt_report.sv",
    "build/flight_b/rtl/ibt_ring_node.sv",
    "build/flight_b/rtl/ibt_regs.sv",
    "build/flight_b/rtl/ibt_memory_test.sv",
    "build/flight_b/rtl/hortensia_ibt.sv"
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
      "build/flight_b/tb/ibt_tb_ports.sv",
      "build/flight_b/tb/ibt_tb_pkg.sv",
      "build/flight_b/tb/ibt_tb_bench.sv",
      "build/flight_b/tb/ibt_tb_tests.sv",
      "build/flight_b/tb/ibt_port_checks.sv",
      "build/flight_b/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/flight_b/tests/cases",
      "build/flight_b/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/flight_b/",
      "+test=latency +vector_root=build/flight_b/",
      "+test=resets +vector_root=build/flight_b/",
      "+test=transfers +vector_root=build/flight_b/",
      "+test=backpressure +vector_root=build/flight_b/",
      "+test=ticks +vector_root=build/flight_b/",
      "+test=ring +vector_root=build/flight_b/",
      "+test=mask +vector_root=build/flight_b/",
      "+test=energy +vector_root=build/flight_b/",
      "+test=rate +vector_root=build/flight_b/",
      "+test=science +vector_root=build/flight_b/",
      "+test=vectors +vector_root=build/flight_b/"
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
    "config": "flow/flight_b.mk",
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
