{
  "top": "brx_chip",
  "files": [
    "rtl/brx_chip.sv",
    "rtl/brx_acs_array.sv",
    "rtl/brx_agc.sv",
    "rtl/brx_candidate_list.sv",
    "rtl/brx_channel.sv",
    "rtl/brx_channel_bank.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_clock_mux.sv",
    "rtl/brx_config.sv",
    "rtl/brx_core.sv",
    "rtl/brx_crc16.sv",
    "rtl/brx_decoder.sv",
    "rtl/brx_detector.sv",
    "rtl/brx_host_rx.sv",
    "rtl/brx_host_tx.sv",
    "rtl/brx_loop_filter.sv",
    "rtl/brx_matched_filter.sv",
    "rtl/brx_mbist.sv",
    "rtl/brx_noncoherent.sv",
    "rtl/brx_packet_parser.sv",
    "rtl/brx_refiner.sv",
    "rtl/brx_report_builder.sv",
    "rtl/brx_report_fifo.sv",
    "rtl/brx_requant.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_ring.sv",
    "rtl/brx_sample_capture.sv",
    "rtl/brx_sample_fifo.sv",
    "rtl/brx_sram_1p256x48.sv",
    "rtl/brx_sram_1p256x64.sv",
    "rtl/brx_sram_2p256x32.sv",
    "rtl/brx_symbol_buffer.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2087,
      "target_ns": 7.2087
    },
    {
      "port": "smp_clk",
      "period_ns": 122.549,
      "target_ns": 122.549
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=long_burst",
      "+test=acquisition+config+crowd",
      "+test=mbist+mbist_traffic",
      "+test=host_link+read_snapshot",
      "+test=reset_core+reset_both +seed=1",
      "+test=reset_host+reset_offer+reset_write",
      "+test=noise",
      "+test=doppler_edge",
      "+test=lone_sidelobe+lone_neighbour+lone_partial+lone_flanked",
      "+test=late_replace+pair_between+replace_once+replace_busy+displace_older+requeue_older+restart_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
