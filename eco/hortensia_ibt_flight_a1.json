{
  "top": "hortensia_ibt",
  "files": [
    "build/flight_a1/rtl/ibt_clock_gate.sv",
    "build/flight_a1/rtl/ibt_sync.sv",
    "build/flight_a1/rtl/ibt_reset_sync.sv",
    "build/flight_a1/rtl/ibt_bank_ram.sv",
    "build/flight_a1/rtl/ibt_mask_ram.sv",
    "build/flight_a1/rtl/ibt_update_lane.sv",
    "build/flight_a1/rtl/ibt_mask_unit.sv",
    "build/flight_a1/rtl/ibt_event_queue.sv",
    "build/flight_a1/rtl/ibt_band_split.sv",
    "build/flight_a1/rtl/ibt_sweep_ctrl.sv",
    "build/flight_a1/rtl/ibt_image_scan.sv",
    "build/flight_a1/rtl/ibt_threshold.sv",
    "build/flight_a1/rtl/ibt_rate_trigger.sv",
    "build/flight_a1/rtl/ibt_report.sv",
    "build/flight_a1/rtl/ibt_ring_node.sv",
    "build/flight_a1/rtl/ibt_regs.sv",
    "build/flight_a1/rtl/hortensia_ibt.sv"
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
      "build/flight_a1/tb/ibt_tb_ports.sv",
      "build/flight_a1/tb/ibt_tb_pkg.sv",
      "build/flight_a1/tb/ibt_tb_bench.sv",
      "build/flight_a1/tb/ibt_tb_tests.sv",
      "build/flight_a1/tb/ibt_port_checks.sv",
      "build/flight_a1/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/flight_a1/tests/cases",
      "build/flight_a1/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/flight_a1/",
      "+test=latency +vector_root=build/flight_a1/",
      "+test=resets +vector_root=build/flight_a1/",
      "+test=transfers +vector_root=build/flight_a1/",
      "+test=backpressure +vector_root=build/flight_a1/",
      "+test=ticks +vector_root=build/flight_a1/",
      "+test=ring +vector_root=build/flight_a1/",
      "+test=mask +vector_root=build/flight_a1/",
      "+test=energy +vector_root=build/flight_a1/",
      "+test=rate +vector_root=build/flight_a1/",
      "+test=science +vector_root=build/flight_a1/",
      "+test=vectors +vector_root=build/flight_a1/"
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
