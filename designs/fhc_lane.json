{
  "top": "fhc_lane",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/fhc_sync.sv",
    "rtl/fhc_reset_sync.sv",
    "rtl/fhc_clock_gate.sv",
    "rtl/fhc_ring_node.sv",
    "rtl/fhc_cfg_handshake.sv",
    "rtl/fhc_status_capture.sv",
    "rtl/fhc_lane.sv",
    "rtl/fhc_lane_aligner.sv",
    "rtl/fhc_lane_decoder.sv",
    "rtl/fhc_lane_delay_measure.sv",
    "rtl/fhc_lane_demapper.sv",
    "rtl/fhc_lane_elastic_buffer.sv",
    "rtl/fhc_lane_entry_port.sv",
    "rtl/fhc_lane_frame_sync.sv",
    "rtl/fhc_lane_position_crossing.sv",
    "rtl/fhc_lane_registers.sv",
    "rtl/fhc_lane_symbol_decoder.sv",
    "rtl/fhc_lane_up_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lane_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_lane_tb",
    "files": [
      "tb/fhc_tb_pkg.sv",
      "tb/fhc_cpri_source.sv",
      "tb/fhc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane/sync_alarms.txt",
      "tests/cases/lane/lane_reset.txt",
      "tests/cases/lane/core_reset.txt",
      "tests/cases/lane/ring_reset.txt",
      "tests/cases/lane/ring.txt",
      "tests/cases/lane/lane_clock_stop.txt",
      "tests/cases/lane/stall_core_reset.txt",
      "tests/cases/lane/stall_core_reset_early.txt",
      "tests/cases/lane/ring_reset_clock_stop.txt",
      "tests/cases/lane/ring_reset_then_write.txt",
      "tests/cases/lane/backpressure.txt",
      "tests/cases/lane/workload.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sync_alarms",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=lane_clock_stop",
      "+test=stall_core_reset",
      "+test=stall_core_reset_early",
      "+test=ring_reset_clock_stop",
      "+test=ring_reset_then_write",
      "+test=backpressure",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhc_model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_lane/config.mk",
    "sdc": [
      "constraints/fhc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}