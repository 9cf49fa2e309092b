// ============================================================================
// lane_gates.sv : formal harness for the gated register properties
// ============================================================================
module lane_gates_formal (
  input          clk,
  input          rst,
  input          scan_en,
  input          load_valid,
  input          load_side,
  input  [111:0] load_y,
  input          load_bslot,
  input  [3:0]   load_seq,
  input  [95:0]  rf_column,
  input  [11:0]  rf_prev_diag,
  input  [1:0]   rf_mod
);

  // reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (rst);

  // turn timer, as in the unpacker
  reg [3:0] turn_phase;
  reg       turn_side;

  always @(posedge clk) begin
    if (rst) begin
      turn_phase <= 4'd0;
      turn_side  <= 1'b0;
    end else if (turn_phase == 4'd11) begin
      turn_phase <= 4'd0;
      turn_side  <= !turn_side;
    end else begin
      turn_phase <= turn_phase + 4'd1;
    end
  end

  always @(posedge clk)
    if (started && !rst)
      turn_phase_range: assert (turn_phase <= 4'd11);

  // A vector goes only to a slot that reads free. The unpacker loads a slot
  // that read free in the cycle before and was not loaded then, and the
  // lemma below turns that into this assumption.
  wire [1:0] slot_free;

  always @(*)
    if (!rst && load_valid)
      assume (slot_free[load_side]);

`ifdef FREE_SLOT_LEMMA
  // a free slot that is not loaded stays free
  reg [1:0] free_before;
  reg [1:0] load_before;
  reg       rst_before;

  always @(posedge clk) begin
    free_before <= slot_free;
    load_before <= {load_valid && load_side, load_valid && !load_side};
    rst_before  <= rst;
  end

  always @(posedge clk)
    if (started && !rst && !rst_before)
      free_slot_stays_free: assert ((free_before & ~load_before & ~slot_free) == 2'b00);
`endif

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
    .slot_free    (slot_free),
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
