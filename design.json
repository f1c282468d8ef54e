{
  "top": "bathinda_dma",
  "files": [
    "rtl/secded_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/port_buffer.sv",
    "rtl/output_buffer.sv",
    "rtl/async_fifo.sv",
    "rtl/ram_2p_32x46.sv",
    "rtl/ram_2p_128x64.sv",
    "rtl/cmd_decoder.sv",
    "rtl/context_table.sv",
    "rtl/copy_scheduler.sv",
    "rtl/iotlb.sv",
    "rtl/mmu_bridge.sv",
    "rtl/line_streamer.sv",
    "rtl/line_tracker.sv",
    "rtl/read_datapath.sv",
    "rtl/staging_buffer.sv",
    "rtl/write_datapath.sv",
    "rtl/completion_reporter.sv",
    "rtl/bathinda_dma.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mmu_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mmu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bathinda_dma_tb",
    "files": [
      "tb/bathinda_dma_tb_pkg.sv",
      "tb/handshake_monitor.sv",
      "tb/slice_model.sv",
      "tb/mmu_model.sv",
      "tb/bathinda_dma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss,short_copies,mixed_latency",
      "+test=cases",
      "+test=copies,reach",
      "+test=errors",
      "+test=inval",
      "+test=ordering",
      "+test=stress +seed=1",
      "+test=stress +seed=7",
      "+test=reset_core,reset_both,reset_core_late_response,reset_gates +seed=3",
      "+test=reset_mmu",
      "+test=reset_core,reset_mmu,reset_both,reset_core_late_response,reset_gates +seed=5 +mmu_period_ns=3.333"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bathinda_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
