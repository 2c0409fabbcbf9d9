{
  "top": "ibecc",
  "files": [
    "build/eco2/src/rtl/ibecc_pkg.sv",
    "build/eco2/src/rtl/ibecc_gf_pkg.sv",
    "build/eco2/src/rtl/ibecc.sv",
    "build/eco2/src/rtl/ibecc_async_fifo.sv",
    "build/eco2/src/rtl/ibecc_cache_data.sv",
    "build/eco2/src/rtl/ibecc_cache_state.sv",
    "build/eco2/src/rtl/ibecc_cfg_port.sv",
    "build/eco2/src/rtl/ibecc_clock_gate.sv",
    "build/eco2/src/rtl/ibecc_corr_chien.sv",
    "build/eco2/src/rtl/ibecc_corr_erasure_select.sv",
    "build/eco2/src/rtl/ibecc_corr_kes.sv",
    "build/eco2/src/rtl/ibecc_corr_pool.sv",
    "build/eco2/src/rtl/ibecc_corr_unit.sv",
    "build/eco2/src/rtl/ibecc_decode_path.sv",
    "build/eco2/src/rtl/ibecc_encode_path.sv",
    "build/eco2/src/rtl/ibecc_encoder.sv",
    "build/eco2/src/rtl/ibecc_erasure_fix.sv",
    "build/eco2/src/rtl/ibecc_flush.sv",
    "build/eco2/src/rtl/ibecc_issue.sv",
    "build/eco2/src/rtl/ibecc_lookup.sv",
    "build/eco2/src/rtl/ibecc_ram_chk_data.sv",
    "build/eco2/src/rtl/ibecc_ram_chk_tag.sv",
    "build/eco2/src/rtl/ibecc_rd_align.sv",
    "build/eco2/src/rtl/ibecc_rd_channel.sv",
    "build/eco2/src/rtl/ibecc_regs.sv",
    "build/eco2/src/rtl/ibecc_reset_sync.sv",
    "build/eco2/src/rtl/ibecc_return.sv",
    "build/eco2/src/rtl/ibecc_return_buf.sv",
    "build/eco2/src/rtl/ibecc_return_line.sv",
    "build/eco2/src/rtl/ibecc_rf_wmb_data.sv",
    "build/eco2/src/rtl/ibecc_rf_wmb_mask.sv",
    "build/eco2/src/rtl/ibecc_sched.sv",
    "build/eco2/src/rtl/ibecc_source_fifo.sv",
    "build/eco2/src/rtl/ibecc_sync2.sv",
    "build/eco2/src/rtl/ibecc_syndrome.sv",
    "build/eco2/src/rtl/ibecc_tracker.sv",
    "build/eco2/src/rtl/ibecc_wclk_fwd.sv",
    "build/eco2/src/rtl/ibecc_wmb.sv",
    "build/eco2/src/rtl/ibecc_wmb_cam.sv",
    "build/eco2/src/rtl/ibecc_wr_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_b",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibecc_tb",
    "files": [
      "model/ref/ibecc_ref_gf_pkg.sv",
      "model/ref/ibecc_ref_rs_pkg.sv",
      "model/ref/ibecc_ref_map_pkg.sv",
      "model/ref/ibecc_ref_memory_pkg.sv",
      "tb/ibecc_tb_pkg.sv",
      "tb/ibecc_tb_core.sv",
      "tb/ibecc_tb_sequencer.sv",
      "tb/ibecc_tb_regs.sv",
      "tb/ibecc_tb_slot_monitor.sv",
      "tb/ibecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=ordering",
      "+test=stalls",
      "+test=resets",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/ibecc_ref_rs_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/ibecc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phy_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
