{
  "top": "motion_stats",
  "files": [
    "rtl/ms_pkg.sv",
    "rtl/ms_*.sv",
    "rtl/sad_*.sv",
    "rtl/droop_temp_sensor.sv",
    "rtl/motion_stats.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "motion_stats_tb",
    "files": [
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
    "sad_partition",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "droop_temp_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/motion_stats/config.mk",
    "sdc": [
      "constraints/motion_stats_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_column_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
