{
  "top": "sad_partition",
  "files": [
    "rtl/ms_pkg.sv",
    "rtl/ms_regfile_128x64.sv",
    "rtl/ms_clock_gate.sv",
    "rtl/sad_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "motion_stats_tb",
    "instance": "dut.u_sad0",
    "files": [
      "rtl/droop_temp_sensor.sv",
      "rtl/motion_stats.sv",
      "rtl/ms_ahb_regs.sv",
      "rtl/ms_block_scheduler.sv",
      "rtl/ms_broadcast.sv",
      "rtl/ms_core_status.sv",
      "rtl/ms_cross_receive.sv",
      "rtl/ms_cross_send.sv",
      "rtl/ms_east_port.sv",
      "rtl/ms_frame_ring.sv",
      "rtl/ms_gradient.sv",
      "rtl/ms_ram_256x256.sv",
      "rtl/ms_reset_sync.sv",
      "rtl/ms_result_merge.sv",
      "rtl/ms_row_normalize.sv",
      "rtl/ms_row_store.sv",
      "rtl/ms_sync.sv",
      "rtl/ms_west_port.sv",
      "tb/ms_sensor_env.sv",
      "tb/motion_stats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=alarm",
      "+test=alarm_reset",
      "+test=malformed",
      "+test=frame_change",
      "+test=ahb_traffic",
      "+test=ties",
      "+test=reset_ahb_events",
      "+test=status_events"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ms_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sad_partition/config.mk",
    "sdc": [
      "constraints/sad_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
