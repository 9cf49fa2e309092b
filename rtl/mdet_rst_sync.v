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

  // Scan tests drive the reset straight from the pin. The select is one kit
  // cell, because synthesis otherwise adds a consensus term through which the
  // raw pin reaches every reset in functional mode.
  wire pin_active = ~reset_n;
  wire functional = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_active),
    .B1 (functional),
    .B2 (reset_synced),
    .Y  (reset)
  );

endmodule
