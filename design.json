{
  "top": "monohull",
  "files": [
    "rtl/monohull_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_controller.sv",
    "rtl/bank_sram.sv",
    "rtl/clock_gate.sv",
    "rtl/config_port.sv",
    "rtl/group_config.sv",
    "rtl/group_lane.sv",
    "rtl/group_statistics.sv",
    "rtl/monohull.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/readback_egress.sv",
    "rtl/record_ingress.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/shot_controller.sv",
    "rtl/source_select.sv",
    "rtl/status_registers.sv",
    "rtl/synchronizer.sv",
    "rtl/veto_group.sv",
    "rtl/veto_output.sv",
    "rtl/write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "rx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monohull_tb",
    "files": [
      "tb/monohull_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+case=workload",
      "+case=absent",
      "+case=reload",
      "+case=saturation",
      "+case=jump",
      "+case=config",
      "+test=late_race",
      "+test=readback_stall",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/monohull_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_veto_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
