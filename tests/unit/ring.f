tests/unit/ring_tb.v
rtl/siso_ring.v
rtl/siso_ring_core.v
rtl/siso_clocks.v
rtl/siso_clock_gate.v
rtl/siso_clock_latch_gate.v
rtl/siso_clock_mux.v
rtl/siso_clock_or.v
rtl/siso_sync.v
rtl/siso_sync_clear.v
rtl/siso_sync_neg.v
rtl/siso_reset_sync.v
