{
  "top": "pca",
  "files": [
    "rtl/pca_clock_gate.sv",
    "rtl/pca_cordic.sv",
    "rtl/pca_correlator.sv",
    "rtl/pca_freq_fit.sv",
    "rtl/pca_input.sv",
    "rtl/pca_ref_bank.sv",
    "rtl/pca_ref_store.sv",
    "rtl/pca_regs.sv",
    "rtl/pca_reset_sync_async.sv",
    "rtl/pca_result_divider.sv",
    "rtl/pca_result_out.sv",
    "rtl/pca_ring_cdc.sv",
    "rtl/pca_ring_fifo.sv",
    "rtl/pca_ring_node.sv",
    "rtl/pca_sram_bank.sv",
    "rtl/pca_stats.sv",
    "rtl/pca_stats_lane.sv",
    "rtl/pca_sync.sv",
    "rtl/pca_window_accumulator.sv",
    "rtl/pca_window_bank.sv",
    "rtl/pca_window_result.sv",
    "rtl/pca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "pca_tb",
    "files": [
      "tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coherent",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=backpressure",
      "+test=collision",
      "+test=stats",
      "+test=ring",
      "+test=macro_reset",
      "+test=config",
      "+test=power_on +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pca_model/top.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
