{
  "top": "hortensia_ibt",
  "files": [
    "build/single_port/rtl/ibt_clock_gate.sv",
    "build/single_port/rtl/ibt_sync.sv",
    "build/single_port/rtl/ibt_reset_sync.sv",
    "build/single_port/rtl/ibt_bank_ram.sv",
    "build/single_port/rtl/ibt_mask_ram.sv",
    "build/single_port/rtl/ibt_update_lane.sv",
    "build/single_port/rtl/ibt_mask_unit.sv",
    "build/single_port/rtl/ibt_event_queue.sv",
    "build/single_port/rtl/ibt_band_split.sv",
    "build/single_port/rtl/ibt_sweep_ctrl.sv",
    "build/single_port/rtl/ibt_image_scan.sv",
    "build/single_port/rtl/ibt_threshold.sv",
    "build/single_port/rtl/ibt_rate_trigger.sv",
    "build/single_port/rtl/ibt_report.sv",
    "build/single_port/rtl/ibt_ring_node.sv",
    "build/single_port/rtl/ibt_regs.sv",
    "build/single_port/rtl/ibt_memory_test.sv",
    "build/single_port/rtl/hortensia_ibt.sv"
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
      "build/single_port/tb/ibt_tb_ports.sv",
      "build/single_port/tb/ibt_tb_pkg.sv",
      "build/single_port/tb/ibt_tb_bench.sv",
      "build/single_port/tb/ibt_tb_tests.sv",
      "build/single_port/tb/ibt_port_checks.sv",
      "build/single_port/tb/ibt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/single_port/tests/cases",
      "build/single_port/tb/vector_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vector_root=build/single_port/",
      "+test=latency +vector_root=build/single_port/",
      "+test=resets +vector_root=build/single_port/",
      "+test=transfers +vector_root=build/single_port/",
      "+test=backpressure +vector_root=build/single_port/",
      "+test=ticks +vector_root=build/single_port/",
      "+test=ring +vector_root=build/single_port/",
      "+test=mask +vector_root=build/single_port/",
      "+test=energy +vector_root=build/single_port/",
      "+test=rate +vector_root=build/single_port/",
      "+test=science +vector_root=build/single_port/",
      "+test=vectors +vector_root=build/single_port/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/single_port.mk",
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
