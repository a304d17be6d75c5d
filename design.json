{
  "top": "fhc_top",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/fhc_bank_select.sv",
    "rtl/fhc_bank_select_stage.sv",
    "rtl/fhc_boundary.sv",
    "rtl/fhc_cfg_handshake.sv",
    "rtl/fhc_clock_gate.sv",
    "rtl/fhc_compressor.sv",
    "rtl/fhc_fft_send.sv",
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
    "rtl/fhc_lane_up_control.sv",
    "rtl/fhc_mac_staging.sv",
    "rtl/fhc_packer.sv",
    "rtl/fhc_regroup_banks.sv",
    "rtl/fhc_regroup_write.sv",
    "rtl/fhc_reset_sync.sv",
    "rtl/fhc_reset_stage.sv",
    "rtl/fhc_ring_node.sv",
    "rtl/fhc_scheduler.sv",
    "rtl/fhc_section_table.sv",
    "rtl/fhc_sram_256x128.sv",
    "rtl/fhc_sram_256x64.sv",
    "rtl/fhc_status_capture.sv",
    "rtl/fhc_sync.sv",
    "rtl/fhc_top.sv",
    "rtl/fhc_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_lane0",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane1",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane2",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane3",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane4",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane5",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane6",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_lane7",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_top_tb",
    "files": [
      "tb/fhc_tb_pkg.sv",
      "tb/fhc_top_check_pkg.sv",
      "tb/fhc_cpri_source.sv",
      "tb/fhc_top_burst_checker.sv",
      "tb/fhc_top_cplane_source.sv",
      "tb/fhc_top_fft_return.sv",
      "tb/fhc_top_mac_checker.sv",
      "tb/fhc_top_ring_master.sv",
      "tb/fhc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top/lanes.txt",
      "tests/cases/top/skew4us_hyperframe.txt",
      "tests/cases/top/lane_reset_midtraffic.txt",
      "tests/cases/top/core_reset_midtraffic.txt",
      "tests/cases/top/ring_reset_odd_writes.txt",
      "tests/cases/top/backpressure.txt",
      "tests/cases/top/slot14_sections.txt",
      "tests/cases/top/latency_layouts.txt",
      "tests/cases/top/cplane_early.txt",
      "tests/cases/top/table_expiry.txt",
      "tests/cases/top/table_reclaim.txt",
      "tests/cases/top/lane_clock_stop.txt",
      "tests/cases/top/workload.txt",
      "tests/cases/top/lane_registers.txt",
      "tests/cases/top/sweep_rejoin.txt",
      "tests/cases/top/empty_sweep_skew.txt",
      "tests/cases/top/last_scan_join.txt",
      "tests/cases/top/rejoin_restart.txt",
      "tests/cases/top/rejoin_within_symbol.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=skew4us_hyperframe",
      "+test=lane_reset_midtraffic",
      "+test=core_reset_midtraffic",
      "+test=ring_reset_odd_writes +then=rejoin_within_symbol",
      "+test=backpressure +then=last_scan_join",
      "+test=slot14_sections +then=empty_sweep_skew",
      "+test=latency_layouts +then=rejoin_restart",
      "+test=cplane_early +then=table_expiry",
      "+test=lane_clock_stop +then=table_reclaim",
      "+test=workload",
      "+test=lane_registers",
      "+test=sweep_rejoin"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhc_model/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fhc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fhc_top/config.mk",
    "sdc": [
      "constraints/fhc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_return_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}