// ============================================================================
// ICGx2_ASAP7_75t_L.v : simulation model of the kit clock gate cell
// ============================================================================
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // latch open while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
