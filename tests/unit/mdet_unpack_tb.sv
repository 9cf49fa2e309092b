// ============================================================================
// mdet_unpack_tb.sv : unpacker and R file unit testbench
// ============================================================================
`timescale 1ns/1ps

module mdet_unpack_tb;

  localparam LANES    = 3;
  localparam SEQ_BITS = 3;
  localparam ENTRIES  = 2 * LANES + 2;
  localparam BATCHES  = 400;

  // ==========================================================================
  // Device
  // ==========================================================================

  reg                 clk = 1'b0;
  reg                 rst = 1'b1;
  reg  [127:0]        in_data  = '0;
  reg                 in_valid = 1'b0;
  wire                in_ready;
  wire [3:0]          turn_phase;
  wire                turn_side;
  wire [LANES-1:0]    load_valid;
  wire                load_side;
  wire [111:0]        load_y;
  wire                load_bslot;
  wire [SEQ_BITS-1:0] load_seq;
  reg  [2*LANES-1:0]  slot_free  = '1;
  reg  [LANES-1:0]    done_valid = '0;
  reg  [LANES-1:0]    done_bslot = '0;
  wire                rf_write;
  wire                rf_bslot;
  wire [1:0]          rf_beat;
  wire [119:0]        rf_fields;
  wire                rf_mod_write;
  wire                rf_mod_bslot;
  wire [1:0]          rf_mod;
  reg                 alloc_ready = 1'b1;
  reg  [SEQ_BITS-1:0] alloc_seq   = '0;
  wire                alloc_valid;
  wire [15:0]         alloc_tag;
  wire                batch_event;
  wire                mod_error_event;
  wire                framing_error;

  mdet_unpack #(
    .LANES    (LANES),
    .SEQ_BITS (SEQ_BITS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .turn_phase      (turn_phase),
    .turn_side       (turn_side),
    .load_valid      (load_valid),
    .load_side       (load_side),
    .load_y          (load_y),
    .load_bslot      (load_bslot),
    .load_seq        (load_seq),
    .slot_free       (slot_free),
    .done_valid      (done_valid),
    .done_bslot      (done_bslot),
    .rf_write        (rf_write),
    .rf_bslot        (rf_bslot),
    .rf_beat         (rf_beat),
    .rf_fields       (rf_fields),
    .rf_mod_write    (rf_mod_write),
    .rf_mod_bslot    (rf_mod_bslot),
    .rf_mod          (rf_mod),
    .alloc_ready     (alloc_ready),
    .alloc_seq       (alloc_seq),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .batch_event     (batch_event),
    .mod_error_event (mod_error_event),
    .framing_error   (framing_error)
  );

  // R file with a read port for every column of both batch slots
  wire [1535:0] read_column;
  wire [191:0]  read_prev_diag;
  wire [31:0]   read_mod;

  mdet_rfile #(
    .LANES (16)
  ) rfile (
    .clk            (clk),
    .write_valid    (rf_write),
    .write_bslot    (rf_bslot),
    .write_beat     (rf_beat),
    .write_fields   (rf_fields),
    .mod_valid      (rf_mod_write),
    .mod_bslot      (rf_mod_bslot),
    .mod_value      (rf_mod),
    .read_bslot     ({{8{1'b1}}, {8{1'b0}}}),
    .read_col       ({2{3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}}),
    .read_column    (read_column),
    .read_prev_diag (read_prev_diag),
    .read_mod       (read_mod)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle  = 0;

  `define CHECK(condition, message) \
    begin \
      if (!(condition)) begin \
        $error("cycle %0d: %s", cycle, message); \
        errors++; \
      end \
    end

  // ==========================================================================
  // Source
  // ==========================================================================

  typedef struct {
    int          count;
    int          mod;
    logic [11:0] field [36];
    int          bslot;
    int          outstanding;
  } batch_t;

  typedef struct {
    logic [127:0] data;
    int           kind;      // 0 header, 1 R, 2 vector, 3 dropped
    int           batch;
  } beat_t;

  batch_t batches [BATCHES];
  beat_t  source [$];
  int     next_batch = 0;

  // header count and mod, with an optional bad count
  task automatic add_batch(int count, int mod);
    int           id;
    logic [127:0] beat;
    logic [11:0]  values [50];
    bit           drop;
    id   = next_batch++;
    drop = mod == 3;
    batches[id].count       = count;
    batches[id].mod         = mod;
    batches[id].bslot       = -1;
    batches[id].outstanding = count;
    beat = {$urandom, $urandom, $urandom, $urandom};
    beat[5:0] = {2'(mod), 4'(count)};
    source.push_back('{beat, 0, id});
    for (int f = 0; f < 50; f++)
      values[f] = 12'($urandom);
    for (int f = 0; f < 36; f++)
      batches[id].field[f] = values[f];
    for (int b = 0; b < 5; b++) begin
      beat = {$urandom, $urandom, $urandom, $urandom};
      for (int k = 0; k < 10; k++)
        beat[12*k +: 12] = values[10*b + k];
      source.push_back('{beat, drop ? 3 : 1, id});
    end
    for (int v = 0; v < count; v++) begin
      beat = {$urandom, $urandom, $urandom, $urandom};
      source.push_back('{beat, drop ? 3 : 2, id});
    end
  endtask

  // ==========================================================================
  // Framing reference (interface specification, section 7)
  // ==========================================================================

  string expect_kind = "header";
  int    left        = 0;
  bit    framing     = 1'b0;
  int    cur_batch   = -1;
  int    batch_events = 0;
  int    mod_events   = 0;
  int    seen_batch_events = 0;
  int    seen_mod_events   = 0;

  typedef struct {
    logic [127:0] data;
    int           batch;
  } vector_t;

  vector_t accepted_vectors [$];
  int      headers_pending  [$];

  // beats that the block must always take
  function automatic bit reference_always_taken();
    return framing || expect_kind == "r" || expect_kind == "drop";
  endfunction

  int last_accept_cycle = -1;
  int last_batch_event  = 0;
  int last_mod_event    = 0;

  task automatic reference_beat(logic [127:0] beat, int batch);
    int count;
    int mod;
    last_accept_cycle = cycle;
    last_batch_event  = 0;
    last_mod_event    = 0;
    if (framing)
      return;
    case (expect_kind)
      "header": begin
        count = int'(beat[3:0]);
        mod   = int'(beat[5:4]);
        if (count == 0 || count > 12) begin
          framing = 1'b1;
        end else if (mod == 3) begin
          mod_events++;
          last_mod_event = 1;
          expect_kind = "drop";
          left        = 5 + count;
        end else begin
          batch_events++;
          last_batch_event = 1;
          expect_kind = "r";
          left        = 5;
          cur_batch   = batch;
          headers_pending.push_back(batch);
        end
      end
      "drop": begin
        left--;
        if (left == 0)
          expect_kind = "header";
      end
      "r": begin
        left--;
        if (left == 0) begin
          expect_kind = "vector";
          left        = batches[batch].count;
        end
      end
      default: begin
        accepted_vectors.push_back('{beat, batch});
        left--;
        if (left == 0)
          expect_kind = "header";
      end
    endcase
  endtask

  // ==========================================================================
  // Lane and buffer model
  // ==========================================================================

  // A slot frees some time after its load (its vector reaching level 0),
  // and the vector's done pulse follows a little later.
  int  slot_vector_batch [LANES][2];
  int  slot_free_at      [LANES][2];
  typedef struct {
    int lane;
    int batch;
    int at;
  } finish_t;

  finish_t finishing [$];
  int  buffer_release    [$];
  int  buffer_used       = 0;
  bit  free_before       [LANES][2];
  int  phase_at_load;
  int  side_at_load;

  task automatic model_reset();
    for (int l = 0; l < LANES; l++) begin
      slot_vector_batch[l][0] = -1;
      slot_vector_batch[l][1] = -1;
    end
    finishing.delete();
    buffer_release.delete();
    buffer_used = 0;
  endtask

  // R of a batch as the R file must hold it
  task automatic check_rfile(int batch, string where);
    int          bslot;
    int          port;
    logic [11:0] expected;
    bslot = batches[batch].bslot;
    if (bslot < 0) begin
      `CHECK(0, $sformatf("%s: batch without a slot", where))
      return;
    end
    for (int col = 0; col < 8; col++) begin
      port = 8 * bslot + col;
      for (int row = 0; row < 8; row++) begin
        expected = row <= col ? batches[batch].field[col * (col + 1) / 2 + row] : 12'd0;
        `CHECK(read_column[96*port + 12*row +: 12] === expected, $sformatf("%s: R[%0d][%0d] of slot %0d", where, row, col, bslot))
      end
      expected = col == 0 ? 12'd0 : batches[batch].field[(col - 1) * col / 2 + col - 1];
      `CHECK(read_prev_diag[12*port +: 12] === expected, $sformatf("%s: diagonal before column %0d", where, col))
      `CHECK(read_mod[2*port +: 2] === 2'(batches[batch].mod), $sformatf("%s: modulation", where))
    end
  endtask

  int expected_seq = 0;
  int alloc_batch  = -1;
  int finish_cycle;
  int loads        = 0;
  logic [111:0] alloc_y;

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
      expected_seq = 0;
      alloc_batch  = -1;
      slot_free   <= '1;
      done_valid  <= '0;
      alloc_ready <= 1'b1;
      alloc_seq   <= '0;
    end else begin
      // load, in the cycle after the allocation
      if (load_valid != '0) begin
        int lane;
        int prefer;
        int chosen;
        `CHECK($onehot(load_valid), "load to several lanes")
        lane = 0;
        for (int l = 0; l < LANES; l++)
          if (load_valid[l])
            lane = l;
        `CHECK(alloc_batch >= 0, "load without an allocation")
        `CHECK(free_before[lane][load_side], "load into a busy slot")
        `CHECK(load_y === alloc_y, "vector data")
        `CHECK(int'(load_seq) == expected_seq, "entry number")
        `CHECK(int'(load_bslot) == batches[alloc_batch].bslot, "batch slot of a vector")

        // first level-7 turn: the running side up to phase 9, lower lane on a tie
        prefer = (turn_phase <= 9) ? int'(turn_side) : 1 - int'(turn_side);
        chosen = -1;
        for (int l = LANES - 1; l >= 0; l--)
          if (free_before[l][prefer])
            chosen = 2 * l + prefer;
        if (chosen < 0)
          for (int l = LANES - 1; l >= 0; l--)
            if (free_before[l][1 - prefer])
              chosen = 2 * l + 1 - prefer;
        `CHECK(chosen == 2 * lane + int'(load_side), $sformatf("dispatch rule: chose %0d, expected %0d", 2 * lane + int'(load_side), chosen))

        if (alloc_batch >= 0)
          check_rfile(alloc_batch, "load");
        slot_vector_batch[lane][load_side] = alloc_batch;
        slot_free_at[lane][load_side]      = cycle + $urandom_range(10, 200);
        alloc_batch  = -1;
        expected_seq = (expected_seq + 1) % ENTRIES;
        loads++;
      end else begin
        `CHECK(alloc_batch < 0, "allocation without a load")
      end

      // allocation, in the decision cycle
      if (alloc_valid) begin
        `CHECK(alloc_ready, "allocation without a free entry")
        `CHECK(accepted_vectors.size() != 0, "allocation without an accepted vector")
        if (accepted_vectors.size() != 0) begin
          vector_t vector;
          vector = accepted_vectors.pop_front();
          `CHECK(alloc_tag === vector.data[127:112], "tag")
          alloc_batch = vector.batch;
          alloc_y     = vector.data[111:0];
        end
        buffer_used++;
        buffer_release.push_back(cycle + $urandom_range(5, 120));
        alloc_seq <= SEQ_BITS'((int'(alloc_seq) + 1) % ENTRIES);
        for (int l = 0; l < LANES; l++) begin
          free_before[l][0] = slot_free[2*l]   && !(load_valid[l] && !load_side);
          free_before[l][1] = slot_free[2*l+1] && !(load_valid[l] &&  load_side);
        end
      end

      // slots reaching level 0, and done pulses one a cycle per lane
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_vector_batch[l][s] >= 0 && cycle >= slot_free_at[l][s] &&
              !(load_valid[l] && int'(load_side) == s)) begin
            // half the done pulses fall on common cycles, so that several
            // lanes finish vectors of one batch together
            finish_cycle = cycle + $urandom_range(0, 12);
            if ($urandom_range(0, 1) == 0)
              finish_cycle = finish_cycle | 15;
            finishing.push_back('{l, slot_vector_batch[l][s], finish_cycle});
            slot_vector_batch[l][s] = -1;
          end
          slot_free[2*l+s] <= slot_vector_batch[l][s] < 0 && !(load_valid[l] && int'(load_side) == s);
        end
        done_valid[l] <= 1'b0;
        for (int k = 0; k < finishing.size(); k++) begin
          if (finishing[k].lane == l) begin
            if (cycle >= finishing[k].at) begin
              int batch;
              batch = finishing[k].batch;
              finishing.delete(k);
              check_rfile(batch, "done");
              batches[batch].outstanding--;
              done_valid[l] <= 1'b1;
              done_bslot[l] <= batches[batch].bslot[0];
            end
            break;
          end
        end
      end

      // buffer drain
      if (buffer_release.size() != 0 && cycle >= buffer_release[0]) begin
        void'(buffer_release.pop_front());
        buffer_used--;
      end
      alloc_ready <= buffer_used < ENTRIES;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // A beat must be taken within a few cycles of its resources freeing
  int header_run = 0;
  int vector_run = 0;

  function automatic bit model_batch_slot_free();
    bit busy [2];
    busy[0] = 1'b0;
    busy[1] = 1'b0;
    for (int k = 0; k < next_batch; k++)
      if (batches[k].bslot >= 0 && batches[k].outstanding > 0)
        busy[batches[k].bslot] = 1'b1;
    return !busy[0] || !busy[1];
  endfunction

  function automatic bit model_lane_slot_free();
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < 2; s++)
        if (slot_vector_batch[l][s] < 0)
          return 1'b1;
    return 1'b0;
  endfunction

  int expected_phase = 0;
  int expected_side  = 0;
  bit first_after_reset = 1'b0;
  bit rst_before = 1'b1;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expected_phase = 0;
      expected_side  = 0;
    end else begin
      `CHECK(int'(turn_phase) == expected_phase && int'(turn_side) == expected_side, "turn timer")
      expected_phase = (expected_phase + 1) % 12;
      if (expected_phase == 0)
        expected_side = 1 - expected_side;

      if (rst_before)
        `CHECK(in_ready, "in_ready low in the first cycle after reset")
      if (reference_always_taken())
        `CHECK(in_ready, "beat that is always accepted was refused")
      `CHECK(framing_error == framing, "framing level")

      if (!framing && expect_kind == "header" && headers_pending.size() == 0 && model_batch_slot_free())
        header_run++;
      else
        header_run = 0;
      if (!framing && expect_kind == "vector" && accepted_vectors.size() == 0 && alloc_batch < 0 &&
          model_lane_slot_free() && buffer_used < ENTRIES)
        vector_run++;
      else
        vector_run = 0;
      if (header_run > 4)
        `CHECK(in_ready, "header refused with a free batch slot")
      if (vector_run > 4)
        `CHECK(in_ready, "vector refused with a free lane slot and buffer entry")

      // header processing: its batch slot must be free
      if (rf_mod_write) begin
        int batch;
        `CHECK(headers_pending.size() != 0, "batch slot claimed without a header")
        batch = headers_pending.pop_front();
        for (int b = 0; b < next_batch; b++)
          if (b != batch && batches[b].bslot == int'(rf_mod_bslot) && batches[b].outstanding > 0)
            `CHECK(0, "header took a busy batch slot")
        batches[batch].bslot = int'(rf_mod_bslot);
      end

      if (batch_event)
        seen_batch_events++;
      if (mod_error_event)
        seen_mod_events++;

      // input transfer
      if (in_valid && in_ready) begin
        beat_t beat;
        beat = source.pop_front();
        `CHECK(beat.data === in_data, "bench source order")
        if (!framing && expect_kind == "header" && beat.data[3:0] != 0 && beat.data[3:0] <= 12 && beat.data[5:4] != 3) begin
          bit any_free;
          any_free = 1'b0;
          for (int b = 0; b < 2; b++) begin
            bit busy;
            busy = 1'b0;
            for (int k = 0; k < next_batch; k++)
              if (batches[k].bslot == b && batches[k].outstanding > 0)
                busy = 1'b1;
            any_free |= !busy;
          end
          `CHECK(any_free, "header accepted with both batch slots busy")
        end
        reference_beat(beat.data, beat.batch);
      end
    end
    rst_before = rst;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int valid_percent = 80;
  bit in_ready_sampled;

  always @(posedge clk)
    in_ready_sampled <= in_ready;

  task automatic drive();
    @(negedge clk);
    if (in_valid && !in_ready_sampled) begin
      // hold the beat
    end else if (source.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
      in_valid = 1'b1;
      in_data  = source[0].data;
    end else begin
      in_valid = 1'b0;
      in_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // A beat taken at the edge just before the reset is lost with its event
  task automatic core_reset(int length);
    @(negedge clk);
    rst      = 1'b1;
    in_valid = 1'b0;
    if (last_accept_cycle == cycle) begin
      batch_events -= last_batch_event;
      mod_events   -= last_mod_event;
    end
    repeat (length) @(negedge clk);
    rst = 1'b0;
    source.delete();
    accepted_vectors.delete();
    headers_pending.delete();
    expect_kind = "header";
    framing     = 1'b0;
    for (int b = 0; b < next_batch; b++) begin
      batches[b].outstanding = 0;
      batches[b].bslot       = -1;
    end
    rst_before = 1'b1;
  endtask

  task automatic run_until_empty(int limit);
    int start;
    start = cycle;
    while (source.size() != 0 || in_valid) begin
      drive();
      if (cycle - start > limit)
        $fatal(1, "BENCH FAIL: input stalled with %0d beats left", source.size());
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

  initial begin
    model_reset();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    rst_before = 1'b1;

    // plain batches of every size and modulation
    for (int count = 1; count <= 12; count++)
      add_batch(count, count % 3);
    run_until_empty(20000);

    // reserved modulation among legal batches
    add_batch(3, 1);
    add_batch(4, 3);
    add_batch(12, 3);
    add_batch(2, 0);
    run_until_empty(20000);

    // framing error: every later beat is taken and dropped
    add_batch(2, 2);
    source.push_back('{128'h0, 0, -1});
    add_batch(5, 1);
    add_batch(13, 2);
    run_until_empty(20000);
    repeat (4) drive();
    `CHECK(framing_error, "framing level after a zero count")
    core_reset(2);
    `CHECK(!framing_error, "framing level after reset")

    add_batch(1, 1);
    source.push_back('{128'h1D, 0, -1});
    add_batch(2, 0);
    run_until_empty(20000);
    repeat (4) drive();
    `CHECK(framing_error, "framing level after count 13")
    core_reset(3);

    add_batch(12, 2);
    add_batch(1, 0);
    source.push_back('{128'h2F, 0, -1});
    add_batch(3, 0);
    run_until_empty(20000);
    repeat (4) drive();
    `CHECK(framing_error, "framing level after count 15")
    core_reset(1);

    // random traffic with resets in mid-stream
    for (int round = 0; round < 40; round++) begin
      int batches_in_round;
      batches_in_round = $urandom_range(1, 6);
      valid_percent    = $urandom_range(30, 100);
      for (int b = 0; b < batches_in_round && next_batch < BATCHES - 1; b++)
        add_batch($urandom_range(1, 12), $urandom_range(0, 9) == 0 ? 3 : $urandom_range(0, 2));
      if ($urandom_range(0, 2) == 0) begin
        int stop;
        stop = cycle + $urandom_range(1, 400);
        while (cycle < stop && (source.size() != 0 || in_valid))
          drive();
        core_reset($urandom_range(1, 4));
      end else begin
        run_until_empty(20000);
      end
    end
    repeat (400) drive();

    `CHECK(seen_batch_events == batch_events, $sformatf("batch events %0d, expected %0d", seen_batch_events, batch_events))
    `CHECK(seen_mod_events == mod_events, $sformatf("reserved-modulation events %0d, expected %0d", seen_mod_events, mod_events))
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("unpack: %0d batches, %0d headers counted, %0d vectors dispatched", next_batch, batch_events, loads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
