{
  "top": "finback_rlc",
  "files": [
    "rtl/rlc_pkg.sv",
    "rtl/rlc_sync.sv",
    "rtl/rlc_reset_sync.sv",
    "rtl/rlc_clock_gate.sv",
    "rtl/rlc_skid.sv",
    "rtl/rlc_async_fifo.sv",
    "rtl/rlc_phy_rx.sv",
    "rtl/rlc_rx_path.sv",
    "rtl/rlc_table_sets.sv",
    "rtl/rlc_range_ctrl.sv",
    "rtl/rlc_request.sv",
    "rtl/rlc_packer.sv",
    "rtl/rlc_group_update.sv",
    "rtl/rlc_merge.sv",
    "rtl/rlc_llr_map.sv",
    "rtl/rlc_out_buffer.sv",
    "rtl/rlc_buffer_ctrl.sv",
    "rtl/rlc_channel.sv",
    "rtl/rlc_clock_mux.sv",
    "rtl/rlc_read_register.sv",
    "rtl/rlc_sram_256x256.sv",
    "rtl/rlc_sram_256x128.sv",
    "rtl/rlc_cmd_decoder.sv",
    "rtl/rlc_slice.sv",
    "rtl/rlc_req_arbiter.sv",
    "rtl/rlc_llr_link.sv",
    "rtl/rlc_llr_arbiter.sv",
    "rtl/finback_rlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "ch_clk0",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk1",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk2",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk3",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk4",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk5",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk6",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "ch_clk7",
      "period_ns": 1.666666,
      "target_ns": 1.666666
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "finback_rlc_tb",
    "files": [
      "tb/finback_rlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vec_tables.hex",
      "tests/cases/vec_reads.hex",
      "tests/cases/vec_llr.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure_random +then=read_discarded_stray",
      "+test=llr_backpressure",
      "+test=config_ordering +then=back_to_back",
      "+test=llr_lone_page +then=read_withdrawn_reset",
      "+test=llr_page_gap +then=page_order",
      "+test=core_reset",
      "+test=channel_reset",
      "+test=stray_data +then=read_stray_waiting",
      "+test=reset_phase +then=read_cancelled_stray",
      "+test=vectors +then=read_started_reset",
      "+test=scan_bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rlc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "rlc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/finback_rlc/config.mk",
    "sdc": []
  },
  "goal": {
    "figure": "bench_release_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}