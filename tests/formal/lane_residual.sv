// ============================================================================
// lane_residual.sv : formal harness for the residual read/write property
// ============================================================================
module lane_residual_formal (
  input          clk,
  input          rst,
  input          scan_en,
  input  [3:0]   turn_phase,
  input          turn_side,
  input          load_valid,
  input          load_side,
  input  [111:0] load_y,
  input          load_bslot,
  input  [3:0]   load_seq,
  input  [95:0]  rf_column,
  input  [11:0]  rf_prev_diag,
  input  [1:0]   rf_mod
);

  // reset in the first cycle, every input free after it
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (rst);

  mdet_lane #(
    .SEQ_BITS (4)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .turn_phase   (turn_phase),
    .turn_side    (turn_side),
    .load_valid   (load_valid),
    .load_side    (load_side),
    .load_y       (load_y),
    .load_bslot   (load_bslot),
    .load_seq     (load_seq),
    .slot_free    (),
    .rf_bslot     (),
    .rf_col       (),
    .rf_column    (rf_column),
    .rf_prev_diag (rf_prev_diag),
    .rf_mod       (rf_mod),
    .done_valid   (),
    .done_bslot   (),
    .cand_valid   (),
    .cand_real    (),
    .cand_last    (),
    .cand_path    (),
    .cand_dist    (),
    .cand_seq     (),
    .cand_mod     ()
  );

endmodule

// The lane's popping bank and its two loading banks are three different
// sets. This makes the residual property inductive; the fault run leaves it
// out, so that the residual property itself must fail.
`ifndef RESIDUAL_ONLY
module lane_bank_property (
  input       clk,
  input       rst,
  input [1:0] pop_bank,
  input [3:0] load_bank
);

  always @(posedge clk)
    if (!rst)
      bank_permutation: assert (pop_bank != load_bank[1:0] && pop_bank != load_bank[3:2] && load_bank[1:0] != load_bank[3:2]
                                && pop_bank != 2'd3 && load_bank[1:0] != 2'd3 && load_bank[3:2] != 2'd3);

endmodule

bind mdet_lane lane_bank_property u_bank_property (
  .clk       (clk),
  .rst       (rst),
  .pop_bank  (pop_bank),
  .load_bank (load_bank)
);
`endif
