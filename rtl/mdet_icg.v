// ============================================================================
// mdet_icg.v : clock gate wrapper around the kit ICG cell
// ============================================================================
module mdet_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx2_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
