{
  "top": "pca",
  "files": [
    "v2/rtl/pca_clock_gate.sv",
    "v2/rtl/pca_cordic.sv",
    "v2/rtl/pca_correlator.sv",
    "v2/rtl/pca_freq_fit.sv",
    "v2/rtl/pca_input.sv",
    "v2/rtl/pca_ref_bank.sv",
    "v2/rtl/pca_ref_store.sv",
    "v2/rtl/pca_regs.sv",
    "v2/rtl/pca_reset_sync_async.sv",
    "v2/rtl/pca_result_divider.sv",
    "v2/rtl/pca_result_out.sv",
    "v2/rtl/pca_ring_cdc.sv",
    "v2/rtl/pca_ring_fifo.sv",
    "v2/rtl/pca_ring_node.sv",
    "v2/rtl/pca_sram_bank.sv",
    "v2/rtl/pca_stats.sv",
    "v2/rtl/pca_stats_lane.sv",
    "v2/rtl/pca_sync.sv",
    "v2/rtl/pca_window_accumulator.sv",
    "v2/rtl/pca_window_bank.sv",
    "v2/rtl/pca_window_result.sv",
    "v2/rtl/pca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "+test=reset_clk +short_reset=120",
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
    "config": "v31/flow/config.mk",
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
