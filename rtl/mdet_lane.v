// ============================================================================
// mdet_lane.v : detector lane with two slots
// ============================================================================
module mdet_lane #(
  parameter SEQ_BITS = 4
) (
  input                       clk,
  input                       rst,
  input                       scan_en,

  input  [3:0]                turn_phase,
  input                       turn_side,

  input                       load_valid,
  input                       load_side,
  input  [111:0]              load_y,
  input                       load_bslot,
  input  [SEQ_BITS-1:0]       load_seq,
  output [1:0]                slot_free,

  output                      rf_bslot,
  output [2:0]                rf_col,
  input  [95:0]               rf_column,
  input  [11:0]               rf_prev_diag,
  input  [1:0]                rf_mod,

  output                      done_valid,
  output                      done_bslot,

  output [1:0]                cand_valid,
  output [1:0]                cand_real,
  output [1:0]                cand_last,
  output [47:0]               cand_path,
  output [31:0]               cand_dist,
  output [2*SEQ_BITS-1:0]     cand_seq,
  output [3:0]                cand_mod
);

  genvar gs;

  // ==========================================================================
  // Turn timing
  // ==========================================================================

  wire turn_first = turn_phase == 4'd0;
  wire turn_last  = turn_phase == 4'd11;
  wire side_next  = turn_side ^ turn_last;

  // ==========================================================================
  // Bank and set roles
  // ==========================================================================

  // At each turn start the loading bank of the side whose turn begins pops,
  // and the bank that has just popped becomes that side's loading bank.
  reg [1:0] pop_bank;
  reg [3:0] load_bank;

  always @(posedge clk) begin
    if (rst) begin
      pop_bank  <= 2'd0;
      load_bank <= {2'd2, 2'd1};
    end else if (turn_last) begin
      if (side_next) begin
        pop_bank       <= load_bank[3:2];
        load_bank[3:2] <= pop_bank;
      end else begin
        pop_bank       <= load_bank[1:0];
        load_bank[1:0] <= pop_bank;
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  wire [1:0]              active;
  wire [5:0]              level;
  wire [1:0]              root_issue;
  wire [1:0]              slot_bslot;
  wire [2*SEQ_BITS-1:0]   slot_seq;
  wire [3:0]              slot_mod;
  wire [223:0]            vector_y;
  wire [5:0]              level_after;
  wire [1:0]              slot_bslot_after;
  wire [1:0]              vector_bslot_after;
  wire [167:0]            column;
  wire [23:0]             diag;

  generate
    for (gs = 0; gs < 2; gs = gs + 1) begin : g_slot
      wire own      = turn_side == gs;
      wire loading  = load_valid && load_side == gs;
      wire boundary = turn_last && !own;

      reg       slot_active;
      reg [2:0] slot_level;
      reg       root_pending;
      reg       root_issued;
      reg       vector_valid;

      // idle, or at level 0 where the next vector's root may issue
      wire waiting = !slot_active || slot_level == 3'd0;
      wire issue   = own && !turn_first && root_pending && waiting;

      always @(posedge clk) begin
        if (rst) begin
          slot_active  <= 1'b0;
          slot_level   <= 3'd0;
          root_pending <= 1'b0;
          root_issued  <= 1'b0;
          vector_valid <= 1'b0;
        end else begin
          if (loading) begin
            vector_valid <= 1'b1;
            root_pending <= 1'b1;
          end

          if (issue) begin
            root_pending <= 1'b0;
            root_issued  <= 1'b1;
          end

          if (boundary) begin
            if (root_issued) begin
              slot_active <= 1'b1;
              slot_level  <= 3'd7;
              root_issued <= 1'b0;
            end else if (slot_active) begin
              if (slot_level == 3'd0)
                slot_active <= 1'b0;
              else
                slot_level <= slot_level - 3'd1;

              // the level-7 reads of the root are over
              if (slot_level == 3'd7)
                vector_valid <= 1'b0;
            end
          end
        end
      end

      // ======================================================================
      // Vector register
      // ======================================================================

      wire vector_clk;

      mdet_icg u_vector_icg (
        .clk         (clk),
        .enable      (loading | rst),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
      );

      reg [111:0]        vector_data;
      reg                vector_bslot;
      reg [SEQ_BITS-1:0] vector_seq;
      reg [1:0]          vector_mod;

      always @(posedge vector_clk) begin
        vector_data  <= load_y;
        vector_bslot <= load_bslot;
        vector_seq   <= load_seq;
      end

      reg                current_bslot;
      reg [SEQ_BITS-1:0] current_seq;
      reg [1:0]          current_mod;

      always @(posedge clk) begin
        if (issue)
          vector_mod <= rf_mod;

        if (boundary && root_issued) begin
          current_bslot <= vector_bslot;
          current_seq   <= vector_seq;
          current_mod   <= vector_mod;
        end
      end

      // ======================================================================
      // R of the turn
      // ======================================================================

      // Phase 0 of the slot's turn latches column l of its batch and
      // R[l-1][l-1]. A root issue replaces the diagonal with R[7][7]. It may
      // overwrite the column too, because a level-0 or idle turn has no use
      // for it.
      wire r_clk;

      mdet_icg u_r_icg (
        .clk         (clk),
        .enable      ((own && turn_first) | issue | rst),
        .test_enable (scan_en),
        .gated_clk   (r_clk)
      );

      reg [83:0] r_column;
      reg [11:0] r_diag;

      always @(posedge r_clk) begin
        r_column <= rf_column[83:0];
        r_diag   <= issue ? rf_column[95:84] : rf_prev_diag;
      end

      // ======================================================================
      // Values after this cycle
      // ======================================================================

      assign level_after[3*gs +: 3] = !boundary    ? slot_level
                                    : root_issued  ? 3'd7
                                    : slot_active && slot_level != 3'd0 ? slot_level - 3'd1
                                    : slot_level;
      assign slot_bslot_after[gs]   = boundary && root_issued ? vector_bslot : current_bslot;
      assign vector_bslot_after[gs] = loading ? load_bslot : vector_bslot;

      assign slot_free[gs]               = !vector_valid && waiting;
      assign active[gs]                  = slot_active;
      assign level[3*gs +: 3]            = slot_level;
      assign root_issue[gs]              = issue;
      assign slot_bslot[gs]              = current_bslot;
      assign slot_seq[SEQ_BITS*gs +: SEQ_BITS] = current_seq;
      assign slot_mod[2*gs +: 2]         = current_mod;
      assign vector_y[112*gs +: 112]     = vector_data;
      assign column[84*gs +: 84]         = r_column;
      assign diag[12*gs +: 12]           = r_diag;
    end
  endgenerate

  // ==========================================================================
  // R column address
  // ==========================================================================

  // Registered one cycle ahead: phase 0 reads column l of the popping slot,
  // the other phases column 7 of a waiting root.
  reg       rf_bslot_q;
  reg [2:0] rf_col_q;

  always @(posedge clk) begin
    if (rst) begin
      rf_bslot_q <= 1'b0;
      rf_col_q   <= 3'd0;
    end else if (turn_last) begin
      rf_bslot_q <= slot_bslot_after[side_next];
      rf_col_q   <= side_next ? level_after[5:3] : level_after[2:0];
    end else begin
      rf_bslot_q <= vector_bslot_after[side_next];
      rf_col_q   <= 3'd7;
    end
  end

  assign rf_bslot = rf_bslot_q;
  assign rf_col   = rf_col_q;

  // ==========================================================================
  // Vector done
  // ==========================================================================

  reg done_q;
  reg done_bslot_q;

  always @(posedge clk) begin
    if (rst)
      done_q <= 1'b0;
    else
      done_q <= turn_last && active[turn_side] && level[3*turn_side +: 3] == 3'd0;
  end

  always @(posedge clk) begin
    done_bslot_q <= slot_bslot[turn_side];
  end

  assign done_valid = done_q;
  assign done_bslot = done_bslot_q;

  // ==========================================================================
  // Sorter and enumerator
  // ==========================================================================

  wire        pop_valid;
  wire [15:0] pop_dist;
  wire [3:0]  pop_parent;
  wire [2:0]  pop_symbol;
  wire [15:0] next_dist;
  wire        next_valid;

  wire        insert_valid;
  wire [1:0]  insert_bank;
  wire [15:0] insert_dist;
  wire [3:0]  insert_parent;
  wire [15:0] insert_next_dist;

  wire [1:0]  record_residual_valid;
  wire [7:0]  record_residual_index;
  wire [35:0] record_residual_data;

  wire [1:0]  residual_valid;
  wire [7:0]  residual_index;
  wire [35:0] residual_data;

  mdet_sorter u_sorter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pop_bank       (pop_bank),
    .pop_last       (turn_last),
    .next_dist      (next_dist),
    .next_valid     (next_valid),
    .load_valid     (insert_valid),
    .load_bank      (insert_bank),
    .load_dist      (insert_dist),
    .load_parent    (insert_parent),
    .load_next_dist (insert_next_dist),
    .pop_valid      (pop_valid),
    .pop_dist       (pop_dist),
    .pop_parent     (pop_parent)
  );

  wire [13:0] turn_top = turn_side ? vector_y[223:210] : vector_y[111:98];

  mdet_enum u_enum (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pop_set        (pop_bank),
    .load_set       (load_bank),
    .pop_valid      (pop_valid),
    .pop_dist       (pop_dist),
    .pop_parent     (pop_parent),
    .pop_index      (turn_phase),
    .pop_side       (turn_side),
    .pop_level      (level[3*turn_side +: 3]),
    .pop_mod        (slot_mod[2*turn_side +: 2]),
    .pop_symbol     (pop_symbol),
    .next_dist      (next_dist),
    .next_valid     (next_valid),
    .root_valid     (|root_issue),
    .root_side      (turn_side),
    .root_mod       (rf_mod),
    .root_y         (turn_top),
    .column         (column),
    .diag           (diag),
    .residual_valid (residual_valid),
    .residual_index (residual_index),
    .residual_data  (residual_data),
    .load_valid     (insert_valid),
    .load_bank      (insert_bank),
    .load_dist      (insert_dist),
    .load_parent    (insert_parent),
    .load_next_dist (insert_next_dist)
  );

  // ==========================================================================
  // Record paths and SRAMs
  // ==========================================================================

  generate
    for (gs = 0; gs < 2; gs = gs + 1) begin : g_record
      wire         sram_enable;
      wire         sram_write;
      wire [5:0]   sram_address;
      wire [255:0] sram_write_data;
      wire [255:0] sram_read_data;

      mdet_resid #(
        .SIDE     (gs),
        .SEQ_BITS (SEQ_BITS)
      ) u_resid (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .turn_phase      (turn_phase),
        .turn_side       (turn_side),
        .pop_valid       (pop_valid),
        .pop_dist        (pop_dist),
        .pop_parent      (pop_parent),
        .pop_symbol      (pop_symbol),
        .slot_active     (active[gs]),
        .slot_level      (level[3*gs +: 3]),
        .slot_mod        (slot_mod[2*gs +: 2]),
        .slot_seq        (slot_seq[SEQ_BITS*gs +: SEQ_BITS]),
        .column          (column[84*gs +: 84]),
        .root_y          (vector_y[112*gs +: 98]),
        .sram_enable     (sram_enable),
        .sram_write      (sram_write),
        .sram_address    (sram_address),
        .sram_write_data (sram_write_data),
        .sram_read_data  (sram_read_data),
        .residual_valid  (record_residual_valid[gs]),
        .residual_index  (record_residual_index[4*gs +: 4]),
        .residual_data   (record_residual_data[18*gs +: 18]),
        .cand_valid      (cand_valid[gs]),
        .cand_real       (cand_real[gs]),
        .cand_last       (cand_last[gs]),
        .cand_path       (cand_path[24*gs +: 24]),
        .cand_dist       (cand_dist[16*gs +: 16]),
        .cand_seq        (cand_seq[SEQ_BITS*gs +: SEQ_BITS]),
        .cand_mod        (cand_mod[2*gs +: 2])
      );

      mdet_sram u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
      );

      // A root issue writes y[6] as the e2 of entry 0. The record path has
      // nothing to write then, because its slot is idle or at level 0.
      wire [13:0] root_below = vector_y[112*gs+84 +: 14];

      assign residual_valid[gs]         = root_issue[gs] | record_residual_valid[gs];
      assign residual_index[4*gs +: 4]  = root_issue[gs] ? 4'd0 : record_residual_index[4*gs +: 4];
      assign residual_data[18*gs +: 18] = root_issue[gs] ? {{4{root_below[13]}}, root_below}
                                                         : record_residual_data[18*gs +: 18];
    end
  endgenerate

endmodule
