rtl/pca_sync.sv
rtl/pca_clock_gate.sv
rtl/pca_reset_sync_async.sv
rtl/pca_ring_fifo.sv
rtl/pca_ring_node.sv
rtl/pca_ring_cdc.sv
tests/unit/ring/ring_tb.sv
