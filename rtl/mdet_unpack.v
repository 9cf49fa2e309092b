// ============================================================================
// mdet_unpack.v : input beats, framing, batch slots and vector dispatch
// ============================================================================
module mdet_unpack #(
  parameter LANES    = 3,
  parameter SEQ_BITS = 4
) (
  input                     clk,
  input                     rst,

  input      [127:0]        in_data,
  input                     in_valid,
  output                    in_ready,

  output reg [3:0]          turn_phase,
  output reg                turn_side,

  output reg [LANES-1:0]    load_valid,
  output reg                load_side,
  output reg [111:0]        load_y,
  output reg                load_bslot,
  output reg [SEQ_BITS-1:0] load_seq,
  input      [2*LANES-1:0]  slot_free,
  input      [LANES-1:0]    done_valid,
  input      [LANES-1:0]    done_bslot,

  output                    rf_write,
  output                    rf_bslot,
  output     [1:0]          rf_beat,
  output     [119:0]        rf_fields,
  output                    rf_mod_write,
  output                    rf_mod_bslot,
  output     [1:0]          rf_mod,

  input                     alloc_ready,
  input      [SEQ_BITS-1:0] alloc_seq,
  output                    alloc_valid,
  output     [15:0]         alloc_tag,

  output                    batch_event,
  output                    mod_error_event,
  output                    framing_error
);

  localparam [1:0] EXPECT_HEADER = 2'd0;
  localparam [1:0] EXPECT_R      = 2'd1;
  localparam [1:0] EXPECT_VECTOR = 2'd2;

  localparam [3:0] LAST_PHASE    = 4'd11;
  localparam [3:0] LAST_EARLY    = 4'd9;

  // ==========================================================================
  // Turn timer
  // ==========================================================================

  wire       phase_wrap = turn_phase == LAST_PHASE;
  wire [3:0] phase_next = phase_wrap ? 4'd0 : turn_phase + 4'd1;
  wire       side_next  = turn_side ^ phase_wrap;

  always @(posedge clk) begin
    if (rst) begin
      turn_phase <= 4'd0;
      turn_side  <= 1'b0;
    end else begin
      turn_phase <= phase_next;
      turn_side  <= side_next;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  reg        ready_q;
  reg        frame_error;
  reg [1:0]  expect_q;
  reg        drop_q;
  reg [2:0]  r_index;
  reg [3:0]  vectors_left;

  assign in_ready = ready_q & ~rst;

  wire       accept       = in_valid & in_ready;
  wire       take         = accept & ~frame_error;
  wire [3:0] header_count = in_data[3:0];
  wire [1:0] header_mod   = in_data[5:4];
  wire       header_bad   = header_count == 4'd0 || header_count > 4'd12;

  reg        frame_error_d;
  reg [1:0]  expect_d;
  reg        drop_d;
  reg [2:0]  r_index_d;
  reg [3:0]  vectors_left_d;

  always @* begin
    frame_error_d  = frame_error;
    expect_d       = expect_q;
    drop_d         = drop_q;
    r_index_d      = r_index;
    vectors_left_d = vectors_left;

    if (take) begin
      case (expect_q)
        EXPECT_HEADER: begin
          if (header_bad) begin
            frame_error_d = 1'b1;
          end else begin
            expect_d       = EXPECT_R;
            drop_d         = header_mod == 2'd3;
            r_index_d      = 3'd0;
            vectors_left_d = header_count;
          end
        end
        EXPECT_R: begin
          r_index_d = r_index + 3'd1;
          if (r_index == 3'd4)
            expect_d = EXPECT_VECTOR;
        end
        default: begin
          vectors_left_d = vectors_left - 4'd1;
          if (vectors_left == 4'd1)
            expect_d = EXPECT_HEADER;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      frame_error  <= 1'b0;
      expect_q     <= EXPECT_HEADER;
      drop_q       <= 1'b0;
      r_index      <= 3'd0;
      vectors_left <= 4'd0;
    end else begin
      frame_error  <= frame_error_d;
      expect_q     <= expect_d;
      drop_q       <= drop_d;
      r_index      <= r_index_d;
      vectors_left <= vectors_left_d;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The beat register loads every cycle, and the kind flags say whether it
  // holds an accepted beat. The fifth R beat carries no R field.
  reg         beat_header;
  reg         beat_mod_error;
  reg         beat_r;
  reg         beat_vector;
  reg [1:0]   beat_r_index;
  reg [127:0] beat_data;

  wire at_header     = take && expect_q == EXPECT_HEADER && !header_bad;
  wire beat_vector_d = take && expect_q == EXPECT_VECTOR && !drop_q;

  always @(posedge clk) begin
    if (rst) begin
      beat_header    <= 1'b0;
      beat_mod_error <= 1'b0;
      beat_r         <= 1'b0;
      beat_vector    <= 1'b0;
    end else begin
      beat_header    <= at_header && header_mod != 2'd3;
      beat_mod_error <= at_header && header_mod == 2'd3;
      beat_r         <= take && expect_q == EXPECT_R && !drop_q && r_index != 3'd4;
      beat_vector    <= beat_vector_d;
    end
  end

  always @(posedge clk) begin
    beat_r_index <= r_index[1:0];
    beat_data    <= in_data;
  end

  // ==========================================================================
  // Batch slots
  // ==========================================================================

  reg [LANES-1:0] done_q;
  reg [LANES-1:0] done_bslot_q;
  reg [3:0]       slot_count0;
  reg [3:0]       slot_count1;
  reg             current_bslot;

  always @(posedge clk) begin
    if (rst)
      done_q <= {LANES{1'b0}};
    else
      done_q <= done_valid;
  end

  always @(posedge clk) begin
    done_bslot_q <= done_bslot;
  end

  // Finished vectors of each slot in this cycle
  reg [3:0] finished0;
  reg [3:0] finished1;
  integer   l;

  always @* begin
    finished0 = 4'd0;
    finished1 = 4'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      finished0 = finished0 + {3'd0, done_q[l] & ~done_bslot_q[l]};
      finished1 = finished1 + {3'd0, done_q[l] &  done_bslot_q[l]};
    end
  end

  wire slot0_free  = slot_count0 == 4'd0;
  wire slot1_free  = slot_count1 == 4'd0;
  wire claim_bslot = !slot0_free;

  always @(posedge clk) begin
    if (rst) begin
      slot_count0   <= 4'd0;
      slot_count1   <= 4'd0;
      current_bslot <= 1'b0;
    end else begin
      if (beat_header && !claim_bslot)
        slot_count0 <= beat_data[3:0];
      else
        slot_count0 <= slot_count0 - finished0;

      if (beat_header && claim_bslot)
        slot_count1 <= beat_data[3:0];
      else
        slot_count1 <= slot_count1 - finished1;

      if (beat_header)
        current_bslot <= claim_bslot;
    end
  end

  // ==========================================================================
  // R writes
  // ==========================================================================

  assign rf_write     = beat_r;
  assign rf_bslot     = current_bslot;
  assign rf_beat      = beat_r_index;
  assign rf_fields    = beat_data[119:0];
  assign rf_mod_write = beat_header;
  assign rf_mod_bslot = claim_bslot;
  assign rf_mod       = beat_data[5:4];

  // ==========================================================================
  // Vector dispatch
  // ==========================================================================

  // A slot loaded in this cycle still reads free from its lane
  wire [LANES-1:0] free_a;
  wire [LANES-1:0] free_b;

  genvar gl;

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_free
      assign free_a[gl] = slot_free[2*gl]   & ~(load_valid[gl] & ~load_side);
      assign free_b[gl] = slot_free[2*gl+1] & ~(load_valid[gl] &  load_side);
    end
  endgenerate

  // The load reaches the lanes in the next cycle, so the side is chosen by
  // the timer value of that cycle. A slot of the running side still starts
  // its root in this turn up to phase 9.
  wire             prefer       = phase_next <= LAST_EARLY ? side_next : ~side_next;
  wire [LANES-1:0] prefer_free  = prefer ? free_b : free_a;
  wire [LANES-1:0] other_free   = prefer ? free_a : free_b;
  wire             use_prefer   = |prefer_free;
  wire [LANES-1:0] candidates   = use_prefer ? prefer_free : other_free;
  wire [LANES-1:0] pick         = candidates & (~candidates + {{(LANES-1){1'b0}}, 1'b1});
  wire             pick_side    = use_prefer ? prefer : ~prefer;

  wire dispatch = beat_vector;

  always @(posedge clk) begin
    if (rst)
      load_valid <= {LANES{1'b0}};
    else
      load_valid <= dispatch ? pick : {LANES{1'b0}};
  end

  always @(posedge clk) begin
    load_side  <= pick_side;
    load_y     <= beat_data[111:0];
    load_bslot <= current_bslot;
    load_seq   <= alloc_seq;
  end

  assign alloc_valid = dispatch;
  assign alloc_tag   = beat_data[127:112];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // in_ready is decided a cycle ahead, for the beat that the framing state
  // after this edge expects. A vector needs a lane slot and a buffer entry
  // at its dispatch two cycles later. Only one vector is in flight between
  // the port and the lane, so the free slots and entries seen now are
  // still free then.
  wire any_slot    = |(free_a | free_b);
  wire vector_ok   = !beat_vector_d && !beat_vector && any_slot && alloc_ready;
  wire header_ok   = slot0_free || slot1_free;

  wire ready_d = frame_error_d
              || expect_d == EXPECT_R
              || (expect_d == EXPECT_VECTOR && (drop_d || vector_ok))
              || (expect_d == EXPECT_HEADER && header_ok);

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= ready_d;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign batch_event     = beat_header;
  assign mod_error_event = beat_mod_error;
  assign framing_error   = frame_error;

endmodule
