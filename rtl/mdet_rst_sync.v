// ============================================================================
// mdet_rst_sync.v : reset synchronizer with test bypass
// ============================================================================
module mdet_rst_sync (
  input  clk,
  input  reset_n,
  input  test_mode,
  output reset
);

  // Both edges pass through two plain flops, since the scan flops of the
  // library have no asynchronous clear.
  wire reset_synced;

  mdet_sync u_sync (
    .clk (clk),
    .d   (~reset_n),
    .q   (reset_synced)
  );

  // Scan tests drive the reset straight from the pin. Written as gates, not
  // as a select, so that synthesis adds no consensus term that would let the
  // raw pin reach the reset in functional mode.
  wire pin_reset  = test_mode & ~reset_n;
  wire sync_reset = ~test_mode & reset_synced;

  assign reset = pin_reset | sync_reset;

endmodule
