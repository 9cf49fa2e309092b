// ============================================================================
// mdet_llr_tb.sv : LLR generator and output buffer unit testbench
// ============================================================================
`timescale 1ns/1ps

module mdet_llr_tb;

  localparam LANES    = 3;
  localparam SEQ_BITS = 3;
  localparam STREAMS  = 2 * LANES;
  localparam ENTRIES  = 2 * LANES + 2;
  localparam VECTORS  = 1500;

  // ==========================================================================
  // Device
  // ==========================================================================

  reg                             clk = 1'b0;
  reg                             rst = 1'b1;
  reg  [3:0]                      turn_phase = 4'd0;
  reg                             turn_side  = 1'b0;
  reg  [7:0]                      cfg_scale  = 8'h08;
  reg  [4:0]                      cfg_clip   = 5'h1F;
  reg  [STREAMS-1:0]              cand_valid = '0;
  reg  [STREAMS-1:0]              cand_real  = '0;
  reg  [STREAMS-1:0]              cand_last  = '0;
  reg  [24*STREAMS-1:0]           cand_path  = '0;
  reg  [16*STREAMS-1:0]           cand_dist  = '0;
  reg  [SEQ_BITS*STREAMS-1:0]     cand_seq   = '0;
  reg  [2*STREAMS-1:0]            cand_mod   = '0;
  reg                             alloc_valid = 1'b0;
  reg  [15:0]                     alloc_tag   = 16'd0;
  wire                            alloc_ready;
  wire [SEQ_BITS-1:0]             alloc_seq;
  wire [159:0]                    out_data;
  wire                            out_valid;
  reg                             out_ready = 1'b0;
  wire                            vector_event;

  mdet_llr #(
    .LANES    (LANES),
    .SEQ_BITS (SEQ_BITS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .cfg_scale    (cfg_scale),
    .cfg_clip     (cfg_clip),
    .cand_valid   (cand_valid),
    .cand_real    (cand_real),
    .cand_last    (cand_last),
    .cand_path    (cand_path),
    .cand_dist    (cand_dist),
    .cand_seq     (cand_seq),
    .cand_mod     (cand_mod),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .alloc_ready  (alloc_ready),
    .alloc_seq    (alloc_seq),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .vector_event (vector_event)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reference arithmetic (interface specification, sections 4.4, 5 and 6.4)
  // ==========================================================================

  // bits (b0, b2, b4) of each PAM index, most significant first
  function automatic int pam_bit(int mod, int symbol, int j);
    int table64 [8] = '{3'b111, 3'b110, 3'b100, 3'b101, 3'b001, 3'b000, 3'b010, 3'b011};
    int table16 [4] = '{2'b11, 2'b10, 2'b00, 2'b01};
    int table4  [2] = '{1'b1, 1'b0};
    case (mod)
      0:       return table4[symbol];
      1:       return (table16[symbol] >> (1 - j)) & 1;
      default: return (table64[symbol] >> (2 - j)) & 1;
    endcase
  endfunction

  function automatic int symbol_of(logic [23:0] path, int level);
    return int'(path[3*level +: 3]);
  endfunction

  function automatic int llr_bit(logic [23:0] path, int mod, int n);
    int q;
    int k;
    int b;
    q = 2 * (mod + 1);
    k = n / q;
    b = n % q;
    if (b % 2 == 0)
      return pam_bit(mod, symbol_of(path, k), b / 2);
    return pam_bit(mod, symbol_of(path, k + 4), b / 2);
  endfunction

  // floor((diff * scale + 128) / 256), clipped
  function automatic int scaled_llr(int diff, int scale, int clip);
    int t;
    t = (diff * scale + 128) >>> 8;
    if (t > clip)
      t = clip;
    if (t < -clip)
      t = -clip;
    return t;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  typedef struct {
    int          stream;
    int          mod;
    int          count;
    logic [23:0] path [12];
    int          distance [12];
    bit          real_pop [12];
    logic [15:0] tag;
    int          seq;
    int          last_cycle;
  } vector_t;

  vector_t vectors [VECTORS];
  int      expected_queue [$];
  int      errors   = 0;
  int      checked  = 0;

  function automatic logic [159:0] expected_beat(int id, int scale, int clip);
    logic [159:0] beat;
    int           q;
    int           least [24][2];
    int           diff;
    int           value;
    int           bit_value;
    beat = '0;
    q    = 2 * (vectors[id].mod + 1);
    for (int n = 0; n < 24; n++) begin
      least[n][0] = -1;
      least[n][1] = -1;
    end
    for (int c = 0; c < 12; c++) begin
      if (vectors[id].real_pop[c]) begin
        for (int n = 0; n < 4 * q; n++) begin
          bit_value = llr_bit(vectors[id].path[c], vectors[id].mod, n);
          if (least[n][bit_value] < 0 || vectors[id].distance[c] < least[n][bit_value])
            least[n][bit_value] = vectors[id].distance[c];
        end
      end
    end
    for (int n = 0; n < 4 * q; n++) begin
      if (least[n][1] < 0)
        value = clip;
      else if (least[n][0] < 0)
        value = -clip;
      else begin
        diff  = least[n][1] - least[n][0];
        value = scaled_llr(diff, scale, clip);
      end
      beat[6*n +: 6] = value[5:0];
    end
    beat[159:144] = vectors[id].tag;
    return beat;
  endfunction

  // random candidate list in increasing distance
  task automatic make_random(int id, int stream);
    int base;
    int step;
    int levels;
    vectors[id].stream = stream;
    vectors[id].mod    = $urandom_range(0, 2);
    vectors[id].tag    = 16'($urandom);
    levels             = 2 ** (vectors[id].mod + 1);
    // close distances, wide ones, saturated ones and a middle range
    case ($urandom_range(0, 3))
      0: begin
        base = $urandom_range(0, 200);
        step = 3;
      end
      1: begin
        base = $urandom_range(0, 20000);
        step = 2000;
      end
      2: begin
        base = $urandom_range(60000, 65535);
        step = 400;
      end
      default: begin
        base = $urandom_range(0, 3000);
        step = 40;
      end
    endcase
    for (int c = 0; c < 12; c++) begin
      for (int level = 0; level < 8; level++)
        vectors[id].path[c][3*level +: 3] = 3'($urandom_range(0, levels - 1));
      base = base + $urandom_range(0, step);
      if (base > 65535)
        base = 65535;
      vectors[id].distance[c]     = base;
      vectors[id].real_pop[c] = $urandom_range(0, 19) != 0;
    end
  endtask

  // ==========================================================================
  // Timer and candidate drive
  // ==========================================================================

  // A vector popped in the side turn that starts at cycle T delivers its
  // candidates at T+12 to T+23, the last pop being in cycle T+11.
  localparam DELAY = 12;

  // Two turns of one side overlap in delivery, so each stream keeps the
  // vectors of even and odd side turns apart
  int cycle      = 0;
  int slot_vector [STREAMS][2];
  int slot_start  [STREAMS][2];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      slot_vector[s][0] = -1;
      slot_vector[s][1] = -1;
    end
  end

  // Configuration of each cycle. A vector's LLRs are computed within a few
  // cycles of its last candidate, one vector a cycle, with the
  // configuration of that cycle.
  localparam CFG_WINDOW = 2 * STREAMS + 4;

  int cfg_history_scale [int];
  int cfg_history_clip  [int];

  always @(posedge clk) begin
    cfg_history_scale[cycle] = cfg_scale;
    cfg_history_clip[cycle]  = cfg_clip;
  end

  task automatic drive_candidates();
    int offset;
    int id;
    cand_valid = '0;
    cand_last  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      cand_path[24*s +: 24] = 24'($urandom);
      cand_dist[16*s +: 16] = 16'($urandom);
      for (int p = 0; p < 2; p++) begin
        id     = slot_vector[s][p];
        offset = cycle - slot_start[s][p] - DELAY;
        if (id >= 0 && offset >= 0 && offset < 12) begin
          cand_valid[s]                      = 1'b1;
          cand_real[s]                       = vectors[id].real_pop[offset];
          cand_last[s]                       = offset == 11;
          if (offset == 11)
            vectors[id].last_cycle = cycle;
          cand_path[24*s +: 24]              = vectors[id].path[offset];
          cand_dist[16*s +: 16]              = 16'(vectors[id].distance[offset]);
          cand_seq[SEQ_BITS*s +: SEQ_BITS]   = SEQ_BITS'(vectors[id].seq);
          cand_mod[2*s +: 2]                 = 2'(vectors[id].mod);
        end
      end
    end
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  logic [159:0] held_data;
  logic [159:0] last_out;
  bit           held_valid = 1'b0;
  int           out_ready_percent = 100;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !out_valid) begin
        $error("out_valid fell without a transfer");
        errors++;
      end
      if (held_valid && out_data !== held_data) begin
        $error("out_data changed while stalled");
        errors++;
      end
      if (out_valid && out_ready) begin
        if (expected_queue.size() == 0) begin
          $error("output beat with nothing expected");
          errors++;
        end else begin
          int id;
          bit matched;
          logic [159:0] expected;
          id      = expected_queue.pop_front();
          matched = 1'b0;
          for (int c = vectors[id].last_cycle; c <= vectors[id].last_cycle + CFG_WINDOW; c++) begin
            if (cfg_history_scale.exists(c)) begin
              expected = expected_beat(id, cfg_history_scale[c], cfg_history_clip[c]);
              if (out_data === expected)
                matched = 1'b1;
            end
          end
          checked++;
          last_out = out_data;
          if (!matched) begin
            $error("vector %0d: got %h expected %h", id, out_data,
                   expected_beat(id, cfg_history_scale[vectors[id].last_cycle], cfg_history_clip[vectors[id].last_cycle]));
            errors++;
          end
        end
      end
      held_valid = out_valid && !out_ready;
      held_data  = out_data;
    end
  end

  int vector_events = 0;

  always @(posedge clk) begin
    if (!rst && vector_event)
      vector_events++;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int next_id = 0;

  // allocate a vector to stream s, popping in the side turn that starts at
  // cycle start
  task automatic allocate(int id, int s, int start);
    alloc_valid        = 1'b1;
    alloc_tag          = vectors[id].tag;
    vectors[id].seq                  = int'(alloc_seq);
    slot_vector[s][(start / 24) % 2] = id;
    slot_start[s][(start / 24) % 2]  = start;
    expected_queue.push_back(id);
  endtask

  // hand-made QPSK vector: bit 0 flips at 116, bit 1 at 117, bit 2 at 1100
  task automatic make_directed(int id, int stream);
    vectors[id].stream = stream;
    vectors[id].mod    = 0;
    vectors[id].tag    = 16'hA5C3;
    for (int c = 0; c < 12; c++) begin
      vectors[id].path[c]     = 24'd0;
      vectors[id].distance[c]     = 2000 + c;
      vectors[id].real_pop[c] = 1'b1;
    end
    vectors[id].distance[0] = 100;
    vectors[id].distance[1] = 116;
    vectors[id].distance[2] = 117;
    vectors[id].distance[3] = 1100;
    vectors[id].path[1][3*0 +: 3] = 3'd1;
    vectors[id].path[2][3*4 +: 3] = 3'd1;
    vectors[id].path[3][3*1 +: 3] = 3'd1;
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    turn_phase  = 4'((cycle) % 12);
    turn_side   = ((cycle / 12) % 2) == 1;
    alloc_valid = 1'b0;
    out_ready   = $urandom_range(0, 99) < out_ready_percent;
    drive_candidates();
  endtask

  // watchdog
  initial begin
    #200us;
    $fatal(1, "BENCH FAIL: watchdog");
  end

  int  pending_alloc [$];
  bit  busy [STREAMS];

  initial begin
    int   side;
    int   start;

    // formula anchors, worked by hand from section 6.4
    if (scaled_llr(16, 8, 31)     !==   1) errors++;
    if (scaled_llr(15, 8, 31)     !==   0) errors++;
    if (scaled_llr(-16, 8, 31)    !==   0) errors++;
    if (scaled_llr(-17, 8, 31)    !==  -1) errors++;
    if (scaled_llr(48, 21, 31)    !==   4) errors++;
    if (scaled_llr(-48, 21, 31)   !==  -4) errors++;
    if (scaled_llr(1000, 255, 31) !==  31) errors++;
    if (scaled_llr(-1000, 255, 11) !== -11) errors++;
    if (errors != 0)
      $fatal(1, "reference rounding disagrees with the hand-worked values");

    repeat (4) @(negedge clk);
    rst   = 1'b0;
    cycle = -1;
    step();

    // hand-worked vectors: SCALE 8 CLIP 31, then SCALE 21 CLIP 11
    make_directed(0, 0);
    make_directed(1, 3);
    while (turn_phase != 4'd0 || turn_side != 1'b0)
      step();
    allocate(0, 0, cycle + 24);
    step();
    while (expected_queue.size() != 0 || out_valid)
      step();
    // LLRs 7..0: -CLIP five times, -31, -1, 0
    if (last_out[47:0] !== {6'h21, 6'h21, 6'h21, 6'h21, 6'h21, 6'h21, 6'h3F, 6'h00} || last_out[159:48] !== {16'hA5C3, 96'd0})
      $fatal(1, "hand-worked vector 0: %h", last_out);

    cfg_scale = 8'd21;
    cfg_clip  = 5'd11;
    while (turn_phase != 4'd0 || turn_side != 1'b0)
      step();
    allocate(1, 3, cycle + 12);
    step();
    while (expected_queue.size() != 0 || out_valid)
      step();
    // LLRs 7..0: -11 six times, -1, -1
    if (last_out[47:0] !== {6'h35, 6'h35, 6'h35, 6'h35, 6'h35, 6'h35, 6'h3F, 6'h3F} || last_out[159:48] !== {16'hA5C3, 96'd0})
      $fatal(1, "hand-worked vector 1: %h", last_out);
    next_id = 2;

    // random traffic: each stream may pop a vector in any of its side turns
    out_ready_percent = 70;
    while (next_id < VECTORS) begin
      // at phase 0 of side s, plan the next turn of side s^1 starting in 12
      if (turn_phase == 4'd0) begin
        side  = turn_side ? 0 : 1;
        start = cycle + 12;
        for (int lane = 0; lane < LANES; lane++) begin
          int s;
          s = 2 * lane + side;
          if (next_id < VECTORS && $urandom_range(0, 2) != 0) begin
            make_random(next_id, s);
            pending_alloc.push_back(next_id);
            next_id++;
          end
        end
        pending_alloc.shuffle();
      end
      if (pending_alloc.size() != 0 && alloc_ready && turn_phase < 4'd11) begin
        int id;
        id = pending_alloc.pop_front();
        allocate(id, vectors[id].stream, start);
      end else if (turn_phase == 4'd11) begin
        pending_alloc.delete();
      end
      if ($urandom_range(0, 50) == 0) begin
        cfg_scale = 8'($urandom);
        cfg_clip  = 5'($urandom);
        if ($urandom_range(0, 3) == 0)
          cfg_scale = 8'($urandom_range(0, 1));
      end
      if ($urandom_range(0, 400) == 0)
        out_ready_percent = $urandom_range(0, 100);
      step();
    end

    out_ready_percent = 100;
    repeat (200) step();

    if (expected_queue.size() != 0) begin
      $error("%0d vectors never left", expected_queue.size());
      errors++;
    end
    if (vector_events != checked) begin
      $error("vector events %0d for %0d transfers", vector_events, checked);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors in %0d vectors", errors, checked);
    $display("llr: %0d vectors checked", checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
