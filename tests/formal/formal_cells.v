// ============================================================================
// formal_cells.v : stand-ins for the clock gate cell and the SRAM macro
// ============================================================================
// The clock gate is read as a black box, so that the proofs can cut out
// the registers behind it, and the SRAM's read data is free in every cycle.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

endmodule

module fakeram7_64x256 (
  input          clk,
  input  [5:0]   addr_in,
  input          ce_in,
  input          we_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  (* anyseq *) wire [255:0] value;

  assign rd_out = value;

endmodule
