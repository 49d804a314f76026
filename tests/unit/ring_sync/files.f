tests/unit/ring_sync/pca_sync_model.sv
$RING_SYNC_RTL/pca_clock_gate.sv
$RING_SYNC_RTL/pca_reset_sync_async.sv
$RING_SYNC_RTL/pca_ring_cdc.sv
tests/unit/ring_sync/ring_sync_tb.sv
