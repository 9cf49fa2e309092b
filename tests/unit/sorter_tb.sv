// ============================================================================
// sorter_tb.sv : survivor sorter against a behavioural selection
// ============================================================================
module sorter_tb;

  localparam TURNS = 3000;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg        rst;
  reg [1:0]  pop_bank;
  reg        pop_last;
  reg [15:0] next_dist;
  reg        next_valid;
  reg        load_valid;
  reg [1:0]  load_bank;
  reg [15:0] load_dist;
  reg [3:0]  load_parent;
  reg [15:0] load_next_dist;

  wire        pop_valid;
  wire [15:0] pop_dist;
  wire [3:0]  pop_parent;

  mdet_sorter dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .pop_bank       (pop_bank),
    .pop_last       (pop_last),
    .next_dist      (next_dist),
    .next_valid     (next_valid),
    .load_valid     (load_valid),
    .load_bank      (load_bank),
    .load_dist      (load_dist),
    .load_parent    (load_parent),
    .load_next_dist (load_next_dist),
    .pop_valid      (pop_valid),
    .pop_dist       (pop_dist),
    .pop_parent     (pop_parent)
  );

  // ==========================================================================
  // Reference lists
  // ==========================================================================

  // Child distances of each parent, non-decreasing, per side (loaded) and
  // for the popping turn.
  int side_count [2][12];
  int side_dist  [2][12][8];
  int pop_count  [12];
  int pop_list   [12][8];
  int head       [12];
  int load_order [12];
  int load_cycle [12];

  int errors = 0;
  int pops   = 0;
  int empty  = 0;

  reg [1:0] role_pop;
  reg [1:0] role_load [2];

  task automatic make_lists(input int side);
    int parents;
    int style;
    int limit;
    int p;
    int c;
    int t;
    parents = 1 + $urandom_range(0, 11);
    style   = $urandom_range(0, 3);
    limit   = style == 0 ? 65535 : style == 1 ? 3 : style == 2 ? 40 : 0;
    for (p = 0; p < 12; p++) begin
      side_count[side][p] = p < parents ? 2 + $urandom_range(0, 6) : 0;
      for (c = 0; c < 8; c++)
        side_dist[side][p][c] = style == 3 ? 65535 : $urandom_range(0, limit);
      for (c = 1; c < 8; c++)
        for (t = c; t > 0 && side_dist[side][p][t] < side_dist[side][p][t-1]; t--) begin
          int swap;
          swap = side_dist[side][p][t];
          side_dist[side][p][t] = side_dist[side][p][t-1];
          side_dist[side][p][t-1] = swap;
        end
    end
  endtask

  // ==========================================================================
  // Turns
  // ==========================================================================

  initial begin : run
    int turn;
    int side;
    int c;
    int p;
    int best;
    int slots;
    rst            = 1'b1;
    pop_bank       = 2'd0;
    pop_last       = 1'b0;
    next_dist      = 16'd0;
    next_valid     = 1'b0;
    load_valid     = 1'b0;
    load_bank      = 2'd0;
    load_dist      = 16'd0;
    load_parent    = 4'd0;
    load_next_dist = 16'd0;
    role_pop       = 2'd0;
    role_load[0]   = 2'd1;
    role_load[1]   = 2'd2;
    for (p = 0; p < 12; p++) begin
      side_count[0][p] = 0;
      side_count[1][p] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    side = 0;
    for (turn = 0; turn < TURNS; turn++) begin
      // the list loaded during this side's previous turn pops now
      for (p = 0; p < 12; p++) begin
        pop_count[p] = side_count[side][p];
        head[p]      = 0;
        for (c = 0; c < 8; c++)
          pop_list[p][c] = side_dist[side][p][c];
      end

      // new lists for this side, loaded in random order at random cycles
      make_lists(side);
      for (p = 0; p < 12; p++)
        load_order[p] = p;
      load_order.shuffle();
      for (c = 0; c < 12; c++)
        load_cycle[c] = c;
      load_cycle.shuffle();
      slots = 0;
      for (p = 0; p < 12; p++)
        if (side_count[side][p] != 0)
          slots++;
      for (c = 1; c < slots; c++)
        for (p = c; p > 0 && load_cycle[p] < load_cycle[p-1]; p--) begin
          int swap;
          swap            = load_cycle[p];
          load_cycle[p]   = load_cycle[p-1];
          load_cycle[p-1] = swap;
        end

      for (c = 0; c < 12; c++) begin
        @(negedge clk);
        pop_bank = role_pop;
        pop_last = c == 11;

        load_valid = 1'b0;
        for (p = 0; p < slots; p++) begin
          if (load_cycle[p] == c) begin
            int q;
            int k;
            k = 0;
            for (q = 0; q < 12; q++) begin
              if (side_count[side][load_order[q]] != 0) begin
                if (k == p) begin
                  load_valid     = 1'b1;
                  load_bank      = role_load[side];
                  load_parent    = load_order[q];
                  load_dist      = side_dist[side][load_order[q]][0];
                  load_next_dist = side_dist[side][load_order[q]][1];
                end
                k++;
              end
            end
          end
        end
        #1;

        // expected pop: least (distance, parent) over the parents' heads
        best = -1;
        for (p = 0; p < 12; p++)
          if (head[p] < pop_count[p])
            if (best < 0 || pop_list[p][head[p]] < pop_list[best][head[best]])
              best = p;

        if (best < 0) begin
          empty++;
          if (pop_valid) begin
            errors++;
            $display("turn %0d pop %0d: valid pop from an empty bank", turn, c);
          end
          next_valid = 1'b0;
        end else begin
          pops++;
          if (!pop_valid || pop_parent != best || pop_dist != pop_list[best][head[best]]) begin
            errors++;
            $display("turn %0d pop %0d: got %0d/%0d/%0d, expected parent %0d distance %0d",
                     turn, c, pop_valid, pop_parent, pop_dist, best, pop_list[best][head[best]]);
          end
          next_valid = head[best] + 2 < pop_count[best];
          next_dist  = pop_list[best][head[best] + 2 < 8 ? head[best] + 2 : 7];
          head[best]++;
        end
      end

      // roles rotate as in the lane
      side = 1 - side;
      begin
        reg [1:0] previous;
        previous        = role_pop;
        role_pop        = role_load[side];
        role_load[side] = previous;
      end
    end

    $display("sorter: %0d pops, %0d empty pops, %0d errors", pops, empty, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
