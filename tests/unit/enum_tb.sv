// ============================================================================
// enum_tb.sv : child lists of the enumerator against the metric formula
// ============================================================================
module enum_tb;

  localparam TRIALS = 4000;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg          rst;
  reg  [1:0]   pop_set;
  reg  [3:0]   load_set;
  reg          pop_valid;
  reg  [15:0]  pop_dist;
  reg  [3:0]   pop_parent;
  reg  [3:0]   pop_index;
  reg          pop_side;
  reg  [2:0]   pop_level;
  reg  [1:0]   pop_mod;
  wire [2:0]   pop_symbol;
  wire [15:0]  next_dist;
  wire         next_valid;
  reg          root_valid;
  reg          root_side;
  reg  [1:0]   root_mod;
  reg  [13:0]  root_y;
  reg  [167:0] column;
  reg  [23:0]  diag;
  reg  [1:0]   residual_valid;
  reg  [7:0]   residual_index;
  reg  [35:0]  residual_data;
  wire         load_valid;
  wire [1:0]   load_bank;
  wire [15:0]  load_dist;
  wire [3:0]   load_parent;
  wire [15:0]  load_next_dist;

  mdet_enum dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pop_set        (pop_set),
    .load_set       (load_set),
    .pop_valid      (pop_valid),
    .pop_dist       (pop_dist),
    .pop_parent     (pop_parent),
    .pop_index      (pop_index),
    .pop_side       (pop_side),
    .pop_level      (pop_level),
    .pop_mod        (pop_mod),
    .pop_symbol     (pop_symbol),
    .next_dist      (next_dist),
    .next_valid     (next_valid),
    .root_valid     (root_valid),
    .root_side      (root_side),
    .root_mod       (root_mod),
    .root_y         (root_y),
    .column         (column),
    .diag           (diag),
    .residual_valid (residual_valid),
    .residual_index (residual_index),
    .residual_data  (residual_data),
    .load_valid     (load_valid),
    .load_bank      (load_bank),
    .load_dist      (load_dist),
    .load_parent    (load_parent),
    .load_next_dist (load_next_dist)
  );

  // ==========================================================================
  // Set entries
  // ==========================================================================

  wire [23:0] entry_symbols     [3][12];
  wire [95:0] entry_later_dist  [3][12];
  wire [5:0]  entry_later_valid [3][12];

  genvar gs;
  genvar ge;

  generate
    for (gs = 0; gs < 3; gs = gs + 1) begin : g_set
      for (ge = 0; ge < 12; ge = ge + 1) begin : g_entry
        assign entry_symbols[gs][ge]     = dut.g_set[gs].g_entry[ge].symbols;
        assign entry_later_dist[gs][ge]  = dut.g_set[gs].g_entry[ge].later_dist;
        assign entry_later_valid[gs][ge] = dut.g_set[gs].g_entry[ge].later_valid;
      end
    end
  endgenerate

  // ==========================================================================
  // Reference children
  // ==========================================================================

  int errors = 0;
  int trial_debug = 0;

  // +read_in_write: a fault for the residual check, which pops the set
  // that the root writes in the same cycle, once
  bit read_in_write = $test$plusargs("read_in_write");
  int lists  = 0;
  int ties   = 0;
  int full   = 0;

  int want_dist   [8];
  int want_symbol [8];

  // children of residual z, diagonal rd and distance d, in (D', s) order
  task automatic children(input longint z, input longint rd, input int d, input int mod);
    int size;
    size = mod == 0 ? 2 : mod == 1 ? 4 : 8;
    for (int s = 0; s < size; s++) begin
      longint e;
      longint total;
      e     = z - rd * (2 * s - (size - 1));
      total = d + ((e * e + 512) >>> 10);
      want_dist[s]   = total > 65535 ? 65535 : int'(total);
      want_symbol[s] = s;
    end
    for (int a = 1; a < size; a++)
      for (int b = a; b > 0 && want_dist[b] < want_dist[b-1]; b--) begin
        int swap;
        swap = want_dist[b];   want_dist[b]   = want_dist[b-1];   want_dist[b-1]   = swap;
        swap = want_symbol[b]; want_symbol[b] = want_symbol[b-1]; want_symbol[b-1] = swap;
      end
    for (int s = 1; s < size; s++) begin
      if (want_dist[s] == want_dist[s-1])
        ties++;
      if (want_dist[s] == 65535)
        full++;
    end
  endtask

  // wait for the list, then compare the insertion and the written entry
  task automatic check_list(input int set, input int index, input int mod, input string what);
    int size;
    int waited;
    size   = mod == 0 ? 2 : mod == 1 ? 4 : 8;
    waited = 0;
    while (!load_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    lists++;
    if (trial_debug) $display("write valid %0d side %0d index %0d syms %06x", dut.write_valid, dut.write_side, dut.write_index, dut.write_symbols);
    if (!load_valid || load_bank != set || load_parent != index || load_dist != want_dist[0]
        || load_next_dist != want_dist[1]) begin
      errors++;
      if (errors < 10)
        $display("%s: insertion %0d bank %0d parent %0d dist %0d next %0d, expected %0d %0d",
                 what, load_valid, load_bank, load_parent, load_dist, load_next_dist, want_dist[0], want_dist[1]);
    end
    @(negedge clk);
    for (int k = 0; k < 8; k++) begin
      reg [2:0]  symbol;
      reg [15:0] later;
      reg        valid;
      symbol = entry_symbols[set][index][3*k +: 3];
      if (k >= 2) begin
        later = entry_later_dist[set][index][16*(k-2) +: 16];
        valid = entry_later_valid[set][index][k-2];
        if (valid != (k < size) || (k < size && later != want_dist[k])) begin
          errors++;
          if (errors < 10)
            $display("%s: child %0d valid %0d dist %0d, expected %0d", what, k, valid, later, want_dist[k]);
        end
      end
      if (k < size && symbol != want_symbol[k]) begin
        errors++;
        if (errors < 10)
          $display("%s: child %0d symbol %0d, expected %0d", what, k, symbol, want_symbol[k]);
      end
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  initial begin : run
    rst            = 1'b1;
    pop_set        = 2'd0;
    load_set       = {2'd2, 2'd1};
    pop_valid      = 1'b0;
    pop_dist       = 16'd0;
    pop_parent     = 4'd0;
    pop_index      = 4'd0;
    pop_side       = 1'b0;
    pop_level      = 3'd0;
    pop_mod        = 2'd0;
    root_valid     = 1'b0;
    root_side      = 1'b0;
    root_mod       = 2'd0;
    root_y         = 14'd0;
    column         = '0;
    diag           = '0;
    residual_valid = 2'd0;
    residual_index = 8'd0;
    residual_data  = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      int mod;
      int side;
      int style;
      int level;
      int index;
      int d;
      int survivor;
      int size;
      longint y7;
      longint y6;
      longint r77;
      longint above;
      longint rd;
      longint e1;
      mod   = $urandom_range(0, 2);
      size  = mod == 0 ? 2 : mod == 1 ? 4 : 8;
      side  = $urandom_range(0, 1);
      style = $urandom_range(0, 3);
      y7    = $signed(14'($urandom));
      y6    = $signed(14'($urandom));
      r77   = style == 1 ? 0 : $signed(12'($urandom));
      if (style == 2) begin
        y7  = $urandom_range(0, 1) ? 8191 : -8192;
        r77 = $urandom_range(0, 1) ? 2047 : -2048;
      end
      if (style == 3) begin
        y7  = $signed(10'($urandom));
        r77 = $signed(8'($urandom));
      end

      // root: list into entry 0 of the side's loading set
      pop_set  = 2'd0;
      load_set = {2'd2, 2'd1};
      diag[12*side +: 12] = r77;
      @(negedge clk);
      root_valid = 1'b1;
      root_side  = side;
      root_mod   = mod;
      root_y     = y7;
      residual_valid = 2'b01 << side;
      residual_index = 8'd0;
      residual_data  = {2{18'(y6)}};
      if (read_in_write && trial == TRIALS / 2) begin
        pop_valid = 1'b1;
        pop_set   = side ? 2'd2 : 2'd1;
        pop_level = 3'd1;
      end
      @(negedge clk);
      root_valid     = 1'b0;
      residual_valid = 2'd0;
      pop_valid      = 1'b0;
      children(y7, r77, 0, mod);
      check_list(side ? 2 : 1, 0, mod, $sformatf("trial %0d root", trial));

      // pop that entry as a survivor at a random level and distance
      survivor = want_symbol[0];
      level    = $urandom_range(1, 7);
      index    = $urandom_range(0, 11);
      d        = style == 2 ? $urandom_range(60000, 65535) : $urandom_range(0, 20000);
      above    = $signed(12'($urandom));
      rd       = style == 1 ? 0 : $signed(12'($urandom));
      if (style == 3) begin
        above = $signed(6'($urandom));
        rd    = $signed(8'($urandom));
      end
      column   = '0;
      column[84*side + 12*(level-1) +: 12] = above;
      diag[12*side +: 12] = rd;
      pop_set  = side ? 2'd2 : 2'd1;
      load_set = side ? {2'd0, 2'd1} : {2'd2, 2'd0};
      @(negedge clk);
      pop_valid  = 1'b1;
      pop_parent = 4'd0;
      pop_dist   = d;
      pop_index  = index;
      pop_side   = side;
      pop_level  = level;
      pop_mod    = mod;
      #1;
      if (pop_symbol != survivor || next_valid != (size > 2) || (size > 2 && next_dist != want_dist[2])) begin
        errors++;
        if (errors < 10)
          $display("trial %0d: popped symbol %0d next %0d/%0d, expected %0d", trial, pop_symbol, next_valid, next_dist, survivor);
      end
      @(negedge clk);
      pop_valid = 1'b0;
      e1 = y6 - above * (2 * survivor - (size - 1));
      children(e1, rd, d, mod);
      check_list(0, index, mod, $sformatf("trial %0d survivor", trial));
    end

    $display("enum: %0d lists, %0d equal neighbours, %0d saturated children, %0d errors", lists, ties, full, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
