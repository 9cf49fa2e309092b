// ============================================================================
// lane_tb.sv : one lane against the reference model's final lists
// ============================================================================
module lane_tb;

  localparam SEQ_BITS    = 4;
  localparam MAX_BATCHES = 1024;
  localparam MAX_VECTORS = 12 * MAX_BATCHES;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg                   rst;
  reg  [3:0]            turn_phase;
  reg                   turn_side;
  reg                   load_valid;
  reg                   load_side;
  reg  [111:0]          load_y;
  reg                   load_bslot;
  reg  [SEQ_BITS-1:0]   load_seq;
  wire [1:0]            slot_free;
  wire                  rf_bslot;
  wire [2:0]            rf_col;
  reg  [95:0]           rf_column;
  reg  [11:0]           rf_prev_diag;
  reg  [1:0]            rf_mod;
  wire                  done_valid;
  wire                  done_bslot;
  wire [1:0]            cand_valid;
  wire [1:0]            cand_real;
  wire [1:0]            cand_last;
  wire [47:0]           cand_path;
  wire [31:0]           cand_dist;
  wire [2*SEQ_BITS-1:0] cand_seq;
  wire [3:0]            cand_mod;

  mdet_lane #(
    .SEQ_BITS (SEQ_BITS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .turn_phase   (turn_phase),
    .turn_side    (turn_side),
    .load_valid   (load_valid),
    .load_side    (load_side),
    .load_y       (load_y),
    .load_bslot   (load_bslot),
    .load_seq     (load_seq),
    .slot_free    (slot_free),
    .rf_bslot     (rf_bslot),
    .rf_col       (rf_col),
    .rf_column    (rf_column),
    .rf_prev_diag (rf_prev_diag),
    .rf_mod       (rf_mod),
    .done_valid   (done_valid),
    .done_bslot   (done_bslot),
    .cand_valid   (cand_valid),
    .cand_real    (cand_real),
    .cand_last    (cand_last),
    .cand_path    (cand_path),
    .cand_dist    (cand_dist),
    .cand_seq     (cand_seq),
    .cand_mod     (cand_mod)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  reg [439:0] batch_word  [0:MAX_BATCHES-1];
  reg [111:0] vector_word [0:MAX_VECTORS-1];
  reg [39:0]  expect_word [0:12*MAX_VECTORS-1];

  string folder;
  int    batches;
  int    vectors;

  // ==========================================================================
  // Turn timer and R register file
  // ==========================================================================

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

  reg [431:0] slot_r   [0:1];
  reg [1:0]   slot_mod [0:1];

  function automatic [11:0] r_entry(input int bslot, input int i, input int j);
    r_entry = slot_r[bslot][12*(j*(j+1)/2+i) +: 12];
  endfunction

  always @* begin
    for (int i = 0; i < 8; i++)
      rf_column[12*i +: 12] = i <= rf_col ? r_entry(rf_bslot, i, rf_col) : 12'd0;
    rf_prev_diag = rf_col == 0 ? 12'd0 : r_entry(rf_bslot, rf_col - 1, rf_col - 1);
    rf_mod       = slot_mod[rf_bslot];
  end

  // ==========================================================================
  // Dispatch and checks
  // ==========================================================================

  int  errors       = 0;
  int  cycle        = 0;
  int  next_batch   = 0;
  int  next_vector  = 0;
  int  left_to_send = 0;
  int  send_bslot   = 0;
  int  finished     = 0;
  int  first_load   = -1;
  int  last_load    = 0;
  int  accesses     = 0;
  int  reset_at     = 0;
  int  reset_left   = 0;
  int  lost         = 0;
  bit  busy         [2];
  int  outstanding  [2];
  int  seq_vector   [16];
  int  received     [MAX_VECTORS];
  int  vector_mod   [MAX_VECTORS];

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("cycle %0d: %s", cycle, text);
  endtask

  initial begin : run
    if (!$value$plusargs("cases=%s", folder))
      folder = "build/lane";
    if (!$value$plusargs("batches=%d", batches))
      batches = 100;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    $readmemh({folder, "/batches.hex"}, batch_word);
    $readmemh({folder, "/vectors.hex"}, vector_word);
    $readmemh({folder, "/expect.hex"}, expect_word);
    vectors = 0;
    for (int b = 0; b < batches; b++)
      vectors += batch_word[b][439:436];

    rst        = 1'b1;
    load_valid = 1'b0;
    load_side  = 1'b0;
    load_y     = 112'd0;
    load_bslot = 1'b0;
    load_seq   = '0;
    busy[0]    = 1'b0;
    busy[1]    = 1'b0;
    slot_r[0]  = '0;
    slot_r[1]  = '0;
    slot_mod[0] = 2'd0;
    slot_mod[1] = 2'd0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int q = 0; q < 16; q++)
      seq_vector[q] = -1;

    while (finished + lost < vectors && cycle < 400 * vectors + 2000) begin
      @(negedge clk);
      cycle++;
      load_valid = 1'b0;

      // core reset in mid-traffic: every vector in flight is lost, and the
      // rest of the batch being sent is skipped
      if (cycle == reset_at) begin
        rst        = 1'b1;
        reset_left = 4;
        for (int v = 0; v < next_vector; v++)
          if (received[v] < 12) begin
            received[v] = 12;
            lost++;
          end
        lost        += left_to_send;
        next_vector += left_to_send;
        left_to_send = 0;
        busy[0]      = 1'b0;
        busy[1]      = 1'b0;
        outstanding[0] = 0;
        outstanding[1] = 0;
        for (int q = 0; q < 16; q++)
          seq_vector[q] = -1;
      end
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          rst = 1'b0;
        continue;
      end

      // vector done: its batch slot is free after the last one
      if (done_valid) begin
        outstanding[done_bslot]--;
        if (outstanding[done_bslot] == 0)
          busy[done_bslot] = 1'b0;
        if (outstanding[done_bslot] < 0)
          fail("done of an empty batch slot");
      end

      // candidates, in pop order per side
      for (int s = 0; s < 2; s++) begin
        if (cand_valid[s]) begin
          int v;
          int k;
          reg [39:0] want;
          v    = seq_vector[cand_seq[SEQ_BITS*s +: SEQ_BITS]];
          if (v < 0) begin
            fail("candidate of a vector lost in reset");
            continue;
          end
          k    = received[v];
          want = expect_word[12*v + k];
          if (!cand_real[s] || cand_path[24*s +: 24] != want[39:16] || cand_dist[16*s +: 16] != want[15:0]
              || cand_last[s] != (k == 11) || cand_mod[2*s +: 2] != vector_mod[v])
            fail($sformatf("vector %0d candidate %0d: got %0d path %06x dist %0d last %0d, expected path %06x dist %0d",
                           v, k, cand_real[s], cand_path[24*s +: 24], cand_dist[16*s +: 16], cand_last[s],
                           want[39:16], want[15:0]));
          received[v]++;
          if (received[v] == 12)
            finished++;
        end
      end

      // next batch into a free batch slot
      if (left_to_send == 0 && next_batch < batches) begin
        for (int b = 0; b < 2; b++) begin
          if (!busy[b] && left_to_send == 0) begin
            busy[b]        = 1'b1;
            slot_r[b]      = batch_word[next_batch][431:0];
            slot_mod[b]    = batch_word[next_batch][433:432];
            left_to_send   = batch_word[next_batch][439:436];
            outstanding[b] = left_to_send;
            send_bslot     = b;
            next_batch++;
          end
        end
      end

      // a vector into the free slot whose level-7 turn comes first
      if (left_to_send > 0) begin
        int prefer;
        int side;
        prefer = turn_phase <= 9 ? turn_side : !turn_side;
        side   = slot_free[prefer] ? prefer : slot_free[1-prefer] ? 1 - prefer : -1;
        if (side >= 0) begin
          load_valid                 = 1'b1;
          load_side                  = side;
          load_y                     = vector_word[next_vector];
          load_bslot                 = send_bslot;
          load_seq                   = next_vector % 16;
          seq_vector[next_vector % 16] = next_vector;
          vector_mod[next_vector]    = slot_mod[send_bslot];
          received[next_vector]      = 0;
          if (first_load < 0)
            first_load = cycle;
          last_load = cycle;
          next_vector++;
          left_to_send--;
        end
      end
    end

    if (finished + lost != vectors)
      fail($sformatf("%0d of %0d vectors finished, %0d lost in reset", finished, vectors, lost));
    $display("lane: %0d vectors (%0d lost in reset), %0d SRAM accesses, %0d errors, %0.2f cycles a vector",
             vectors, lost, accesses, errors, real'(last_load - first_load) / (next_vector - 1));
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.g_record[0].u_resid.read_sram && dut.g_record[0].u_resid.write_sram)
        fail("SRAM A: read and write in one cycle");
      if (dut.g_record[1].u_resid.read_sram && dut.g_record[1].u_resid.write_sram)
        fail("SRAM B: read and write in one cycle");
      if (dut.u_enum.take_pop && dut.u_enum.root_valid)
        fail("root issue and survivor in one cycle");
      if (dut.insert_valid && dut.insert_bank == dut.pop_bank)
        fail("first child into the popping bank");
      accesses += dut.g_record[0].u_resid.sram_enable + dut.g_record[1].u_resid.sram_enable;
    end
  end

endmodule
