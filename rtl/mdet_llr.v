// ============================================================================
// mdet_llr.v : max-log LLRs and the in-order output buffer
// ============================================================================
module mdet_llr #(
  parameter LANES    = 3,
  parameter SEQ_BITS = 4
) (
  input                             clk,
  input                             rst,

  input      [7:0]                  cfg_scale,
  input      [4:0]                  cfg_clip,

  input      [2*LANES-1:0]          cand_valid,
  input      [2*LANES-1:0]          cand_real,
  input      [2*LANES-1:0]          cand_last,
  input      [48*LANES-1:0]         cand_path,
  input      [32*LANES-1:0]         cand_dist,
  input      [2*SEQ_BITS*LANES-1:0] cand_seq,
  input      [4*LANES-1:0]          cand_mod,

  input                             alloc_valid,
  input      [15:0]                 alloc_tag,
  output                            alloc_ready,
  output     [SEQ_BITS-1:0]         alloc_seq,

  output reg [159:0]                out_data,
  output                            out_valid,
  input                             out_ready,
  output reg                        vector_event
);

  // Stream s is side s%2 of lane s/2, which is also its place in the
  // concatenated candidate buses
  localparam STREAMS = 2 * LANES;
  localparam ENTRIES = 2 * LANES + 2;
  localparam MARGIN  = 13;

  localparam integer        LAST        = ENTRIES - 1;
  localparam [SEQ_BITS:0]   ENTRY_COUNT = ENTRIES[SEQ_BITS:0];
  localparam [SEQ_BITS-1:0] LAST_ENTRY  = LAST[SEQ_BITS-1:0];

  // ==========================================================================
  // Bit mapping
  // ==========================================================================

  // LLR n is bit n%Q of stream n/Q. Even bits come from the in-phase level
  // k, odd bits from the quadrature level k+4. The bits of a PAM index are
  // the inverted Gray code of the index, most significant bit first.
  function [23:0] candidate_bits;
    input [23:0] path;
    input [1:0]  mod;
    integer      n;
    integer      level;
    reg   [2:0]  symbol;
    reg   [23:0] qpsk;
    reg   [23:0] qam16;
    reg   [23:0] qam64;
    begin
      qpsk  = 24'd0;
      qam16 = 24'd0;
      qam64 = 24'd0;

      for (n = 0; n < 8; n = n + 1) begin
        level   = n / 2 + 4 * (n % 2);
        symbol  = path[3*level +: 3];
        qpsk[n] = ~symbol[0];
      end

      for (n = 0; n < 16; n = n + 1) begin
        level  = n / 4 + 4 * (n % 2);
        symbol = path[3*level +: 3];
        if ((n % 4) / 2 == 0)
          qam16[n] = ~symbol[1];
        else
          qam16[n] = ~(symbol[1] ^ symbol[0]);
      end

      for (n = 0; n < 24; n = n + 1) begin
        level  = n / 6 + 4 * (n % 2);
        symbol = path[3*level +: 3];
        if ((n % 6) / 2 == 0)
          qam64[n] = ~symbol[2];
        else if ((n % 6) / 2 == 1)
          qam64[n] = ~(symbol[2] ^ symbol[1]);
        else
          qam64[n] = ~(symbol[1] ^ symbol[0]);
      end

      case (mod)
        2'd0:    candidate_bits = qpsk;
        2'd1:    candidate_bits = qam16;
        default: candidate_bits = qam64;
      endcase
    end
  endfunction

  // LLRs from 4*Q upwards are zero
  function [23:0] used_bits;
    input [1:0] mod;
    begin
      case (mod)
        2'd0:    used_bits = 24'h0000FF;
        2'd1:    used_bits = 24'h00FFFF;
        default: used_bits = 24'hFFFFFF;
      endcase
    end
  endfunction

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  reg [STREAMS-1:0]          cand_valid_q;
  reg [STREAMS-1:0]          cand_real_q;
  reg [STREAMS-1:0]          cand_last_q;
  reg [24*STREAMS-1:0]       cand_path_q;
  reg [16*STREAMS-1:0]       cand_dist_q;
  reg [SEQ_BITS*STREAMS-1:0] cand_seq_q;
  reg [2*STREAMS-1:0]        cand_mod_q;

  always @(posedge clk) begin
    if (rst)
      cand_valid_q <= {STREAMS{1'b0}};
    else
      cand_valid_q <= cand_valid;
  end

  always @(posedge clk) begin
    cand_real_q <= cand_real;
    cand_last_q <= cand_last;
    cand_path_q <= cand_path;
    cand_dist_q <= cand_dist;
    cand_seq_q  <= cand_seq;
    cand_mod_q  <= cand_mod;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Candidates arrive in increasing distance, so the least distance of a bit
  // value is that of the first candidate that has it. For each bit the
  // accumulator keeps the margin from the first candidate to the first one
  // whose bit differs, clamped to 13 bits: any larger margin saturates the
  // LLR at every SCALE above zero.
  reg [STREAMS-1:0]        have_first;
  reg [STREAMS-1:0]        complete;
  reg [15:0]               first_dist   [0:STREAMS-1];
  reg [23:0]               first_bits   [0:STREAMS-1];
  reg [23:0]               found        [0:STREAMS-1];
  reg [MARGIN*24-1:0]      margin       [0:STREAMS-1];
  reg [SEQ_BITS-1:0]       stream_seq   [0:STREAMS-1];
  reg [1:0]                stream_mod   [0:STREAMS-1];

  wire [STREAMS-1:0]       pick;

  genvar gs;

  generate
    for (gs = 0; gs < STREAMS; gs = gs + 1) begin : g_stream
      wire [23:0]       bits     = candidate_bits(cand_path_q[24*gs +: 24], cand_mod_q[2*gs +: 2]);
      wire [15:0]       distance = cand_dist_q[16*gs +: 16];
      wire [16:0]       delta    = {1'b0, distance} - {1'b0, first_dist[gs]};
      wire              arrive   = cand_valid_q[gs] & cand_real_q[gs];
      wire              start    = arrive & ~have_first[gs];
      wire              finish   = cand_valid_q[gs] & cand_last_q[gs];
      wire [23:0]       differ   = {24{arrive & have_first[gs]}} & ~found[gs] & (bits ^ first_bits[gs]);
      wire [MARGIN-1:0] clamped  = delta[16]         ? {MARGIN{1'b0}}
                                 : |delta[15:MARGIN] ? {MARGIN{1'b1}}
                                 :                     delta[MARGIN-1:0];

      // control
      always @(posedge clk) begin
        if (rst) begin
          have_first[gs] <= 1'b0;
          complete[gs]   <= 1'b0;
        end else begin
          if (start)
            have_first[gs] <= 1'b1;
          else if (pick[gs])
            have_first[gs] <= 1'b0;

          if (finish)
            complete[gs] <= 1'b1;
          else if (pick[gs])
            complete[gs] <= 1'b0;
        end
      end

      // first candidate
      always @(posedge clk) begin
        if (start) begin
          first_dist[gs] <= distance;
          first_bits[gs] <= bits;
        end
      end

      // margins
      integer n;

      always @(posedge clk) begin
        if (start)
          found[gs] <= 24'd0;
        else
          found[gs] <= found[gs] | differ;

        for (n = 0; n < 24; n = n + 1) begin
          if (differ[n])
            margin[gs][MARGIN*n +: MARGIN] <= clamped;
        end
      end

      // vector identity
      always @(posedge clk) begin
        if (finish) begin
          stream_seq[gs] <= cand_seq_q[SEQ_BITS*gs +: SEQ_BITS];
          stream_mod[gs] <= cand_mod_q[2*gs +: 2];
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Stream select
  // ==========================================================================

  // One finished vector a cycle, lowest stream first, with the core's
  // configuration of that cycle
  assign pick = complete & (~complete + {{(STREAMS-1){1'b0}}, 1'b1});

  reg                 sel_valid;
  reg [MARGIN*24-1:0] sel_margin;
  reg [23:0]          sel_found;
  reg [23:0]          sel_first_bits;
  reg [23:0]          sel_used;
  reg [7:0]           sel_scale;
  reg [4:0]           sel_clip;
  reg [SEQ_BITS-1:0]  sel_seq;

  reg [MARGIN*24-1:0] mux_margin;
  reg [23:0]          mux_found;
  reg [23:0]          mux_first_bits;
  reg [23:0]          mux_used;
  reg [SEQ_BITS-1:0]  mux_seq;
  integer             s;

  always @* begin
    mux_margin     = {MARGIN*24{1'b0}};
    mux_found      = 24'd0;
    mux_first_bits = 24'd0;
    mux_used       = 24'd0;
    mux_seq        = {SEQ_BITS{1'b0}};
    for (s = 0; s < STREAMS; s = s + 1) begin
      mux_margin     = mux_margin     | ({MARGIN*24{pick[s]}} & margin[s]);
      mux_found      = mux_found      | ({24{pick[s] & have_first[s]}} & found[s]);
      mux_first_bits = mux_first_bits | ({24{pick[s] & have_first[s]}} & first_bits[s]);
      mux_used       = mux_used       | ({24{pick[s]}} & used_bits(stream_mod[s]));
      mux_seq        = mux_seq        | ({SEQ_BITS{pick[s]}} & stream_seq[s]);
    end
  end

  always @(posedge clk) begin
    if (rst)
      sel_valid <= 1'b0;
    else
      sel_valid <= |complete;
  end

  always @(posedge clk) begin
    sel_margin     <= mux_margin;
    sel_found      <= mux_found;
    sel_first_bits <= mux_first_bits;
    sel_used       <= mux_used;
    sel_scale      <= cfg_scale;
    sel_clip       <= cfg_clip;
    sel_seq        <= mux_seq;
  end

  // ==========================================================================
  // Scale and round
  // ==========================================================================

  // With the first candidate's bit at 0 the LLR is floor((m*SCALE+128)/256)
  // for margin m, and with it at 1 it is -floor((m*SCALE+127)/256).
  reg                 scaled_valid;
  reg [23:0]          scaled_big;
  reg [5*24-1:0]      scaled_low;
  reg [23:0]          scaled_found;
  reg [23:0]          scaled_negative;
  reg [23:0]          scaled_used;
  reg [4:0]           scaled_clip;
  reg [SEQ_BITS-1:0]  scaled_seq;

  reg [23:0]          round_big;
  reg [5*24-1:0]      round_low;
  reg [21:0]          product;
  integer             m;

  always @* begin
    round_big = 24'd0;
    round_low = {5*24{1'b0}};
    for (m = 0; m < 24; m = m + 1) begin
      product = sel_margin[MARGIN*m +: MARGIN] * sel_scale
              + (sel_first_bits[m] ? 22'd127 : 22'd128);
      round_big[m]        = |product[21:13];
      round_low[5*m +: 5] = product[12:8];
    end
  end

  always @(posedge clk) begin
    if (rst)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= sel_valid;
  end

  always @(posedge clk) begin
    scaled_big      <= round_big;
    scaled_low      <= round_low;
    scaled_found    <= sel_found;
    scaled_negative <= sel_first_bits;
    scaled_used     <= sel_used;
    scaled_clip     <= sel_clip;
    scaled_seq      <= sel_seq;
  end

  // ==========================================================================
  // Clip
  // ==========================================================================

  // A bit value that no candidate has gives the full clip
  reg [143:0] llr_vector;
  reg [4:0]   magnitude;
  integer     c;

  always @* begin
    llr_vector = 144'd0;
    for (c = 0; c < 24; c = c + 1) begin
      if (!scaled_found[c] || scaled_big[c])
        magnitude = 5'd31;
      else
        magnitude = scaled_low[5*c +: 5];

      if (magnitude > scaled_clip)
        magnitude = scaled_clip;

      if (!scaled_used[c])
        llr_vector[6*c +: 6] = 6'd0;
      else if (scaled_negative[c])
        llr_vector[6*c +: 6] = 6'd0 - {1'b0, magnitude};
      else
        llr_vector[6*c +: 6] = {1'b0, magnitude};
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  reg [143:0]        entry_llr  [0:ENTRIES-1];
  reg [15:0]         entry_tag  [0:ENTRIES-1];
  reg [ENTRIES-1:0]  entry_done;
  reg [SEQ_BITS-1:0] write_ptr;
  reg [SEQ_BITS-1:0] read_ptr;
  reg [SEQ_BITS:0]   used;

  // The head entry is chosen by comparing the read pointer with each entry's
  // number, so an index past the last entry reads as empty and zero rather
  // than past the end of the arrays
  reg         head_done;
  reg [159:0] head_entry;
  integer     h;

  always @* begin
    head_done  = 1'b0;
    head_entry = 160'd0;
    for (h = 0; h < ENTRIES; h = h + 1) begin
      if (read_ptr == h[SEQ_BITS-1:0]) begin
        head_done  = entry_done[h];
        head_entry = {entry_tag[h], entry_llr[h]};
      end
    end
  end

  wire drain = head_done & (~out_valid_q | out_ready);

  assign alloc_ready = used != ENTRY_COUNT;
  assign alloc_seq   = write_ptr;

  function [SEQ_BITS-1:0] next_entry;
    input [SEQ_BITS-1:0] entry;
    begin
      if (entry == LAST_ENTRY)
        next_entry = {SEQ_BITS{1'b0}};
      else
        next_entry = entry + 1'b1;
    end
  endfunction

  integer e;

  always @(posedge clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (alloc_valid && write_ptr == e[SEQ_BITS-1:0])
        entry_tag[e] <= alloc_tag;
      if (scaled_valid && scaled_seq == e[SEQ_BITS-1:0])
        entry_llr[e] <= llr_vector;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      entry_done <= {ENTRIES{1'b0}};
      write_ptr  <= {SEQ_BITS{1'b0}};
      read_ptr   <= {SEQ_BITS{1'b0}};
      used       <= {(SEQ_BITS+1){1'b0}};
    end else begin
      for (e = 0; e < ENTRIES; e = e + 1) begin
        if (scaled_valid && scaled_seq == e[SEQ_BITS-1:0])
          entry_done[e] <= 1'b1;
        else if (drain && read_ptr == e[SEQ_BITS-1:0])
          entry_done[e] <= 1'b0;
      end

      if (alloc_valid)
        write_ptr <= next_entry(write_ptr);
      if (drain)
        read_ptr <= next_entry(read_ptr);
      used <= used + {{SEQ_BITS{1'b0}}, alloc_valid} - {{SEQ_BITS{1'b0}}, drain};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The valid flag clears one edge after the reset rises, so the port is
  // also gated by the reset flop to drop in the reset's first cycle
  reg out_valid_q;

  assign out_valid = out_valid_q & ~rst;

  always @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      vector_event <= 1'b0;
    end else begin
      out_valid_q  <= head_done | (out_valid_q & ~out_ready);
      vector_event <= out_valid_q & out_ready;
    end
  end

  always @(posedge clk) begin
    if (drain)
      out_data <= head_entry;
  end

endmodule
