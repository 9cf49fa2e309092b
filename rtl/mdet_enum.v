// ============================================================================
// mdet_enum.v : child enumerator with three parent sets
// ============================================================================
module mdet_enum (
  input          clk,
  input          rst,
  input          scan_en,

  input  [1:0]   pop_set,
  input  [3:0]   load_set,

  input          pop_valid,
  input  [15:0]  pop_dist,
  input  [3:0]   pop_parent,
  input  [3:0]   pop_index,
  input          pop_side,
  input  [2:0]   pop_level,
  input  [1:0]   pop_mod,
  output [2:0]   pop_symbol,
  output [15:0]  next_dist,
  output         next_valid,

  input          root_valid,
  input          root_side,
  input  [1:0]   root_mod,
  input  [13:0]  root_y,

  input  [167:0] column,
  input  [23:0]  diag,

  input  [1:0]   residual_valid,
  input  [7:0]   residual_index,
  input  [35:0]  residual_data,

  output         load_valid,
  output [1:0]   load_bank,
  output [15:0]  load_dist,
  output [3:0]   load_parent,
  output [15:0]  load_next_dist
);

  localparam SETS    = 3;
  localparam ENTRIES = 12;

  genvar gs;
  genvar ge;
  genvar gc;
  genvar gp;

  // ==========================================================================
  // Parent sets
  // ==========================================================================

  // An entry holds the symbols of its parent's unpopped children in
  // (distance, symbol) order, and the distances and valid bits from the
  // third child on: the first two distances live in the sorter bank.
  wire        write_valid;
  wire        write_side;
  wire [3:0]  write_index;
  wire [23:0] write_symbols;
  wire [95:0] write_later_dist;
  wire [5:0]  write_later_valid;

  wire [3*SETS-1:0]  set_symbol;
  wire [16*SETS-1:0] set_next_dist;
  wire [SETS-1:0]    set_next_valid;
  wire [18*SETS-1:0] set_residual;

  generate
    for (gs = 0; gs < SETS; gs = gs + 1) begin : g_set
      wire popping     = pop_valid && pop_set == gs;
      wire loading_a   = load_set[1:0] == gs;
      wire loading_b   = load_set[3:2] == gs;
      wire writing     = write_valid && (write_side ? loading_b : loading_a);

      wire [17:0] residual_in = loading_b ? residual_data[35:18] : residual_data[17:0];

      // padded to 16 entries, so that every parent index reads a defined value
      wire [47:0]  first_symbol;
      wire [255:0] third_dist;
      wire [15:0]  third_valid;
      wire [287:0] residual;

      assign first_symbol[47:3*ENTRIES]  = 0;
      assign third_dist[255:16*ENTRIES]  = 0;
      assign third_valid[15:ENTRIES]     = 0;
      assign residual[287:18*ENTRIES]    = 0;

      for (ge = 0; ge < ENTRIES; ge = ge + 1) begin : g_entry
        wire pop_hit      = popping && pop_parent == ge;
        wire write_hit    = writing && write_index == ge;
        wire residual_hit = (loading_a && residual_valid[0] && residual_index[3:0] == ge)
                          | (loading_b && residual_valid[1] && residual_index[7:4] == ge);

        wire list_clk;
        wire residual_clk;

        mdet_icg u_list_icg (
          .clk         (clk),
          .enable      (pop_hit | write_hit | rst),
          .test_enable (scan_en),
          .gated_clk   (list_clk)
        );

        mdet_icg u_residual_icg (
          .clk         (clk),
          .enable      (residual_hit | rst),
          .test_enable (scan_en),
          .gated_clk   (residual_clk)
        );

        reg [23:0] symbols;
        reg [95:0] later_dist;
        reg [5:0]  later_valid;
        reg [17:0] entry_residual;

        // a pop moves every child one place up
        always @(posedge list_clk) begin
          if (write_hit) begin
            symbols     <= write_symbols;
            later_dist  <= write_later_dist;
            later_valid <= write_later_valid;
          end else begin
            symbols     <= {3'd0, symbols[23:3]};
            later_dist  <= {16'd0, later_dist[95:16]};
            later_valid <= {1'b0, later_valid[5:1]};
          end
        end

        always @(posedge residual_clk) begin
          entry_residual <= residual_in;
        end

        assign first_symbol[3*ge +: 3] = symbols[2:0];
        assign third_dist[16*ge +: 16] = later_dist[15:0];
        assign third_valid[ge]         = later_valid[0];
        assign residual[18*ge +: 18]   = entry_residual;
      end

      assign set_symbol[3*gs +: 3]      = first_symbol[3*pop_parent +: 3];
      assign set_next_dist[16*gs +: 16] = third_dist[16*pop_parent +: 16];
      assign set_next_valid[gs]         = third_valid[pop_parent];
      assign set_residual[18*gs +: 18]  = residual[18*pop_parent +: 18];
    end
  endgenerate

  // ==========================================================================
  // Popped parent
  // ==========================================================================

  wire [17:0] pop_residual;

  assign pop_symbol   = pop_set == 2'd1 ? set_symbol[5:3]      : pop_set == 2'd2 ? set_symbol[8:6]      : set_symbol[2:0];
  assign next_dist    = pop_set == 2'd1 ? set_next_dist[31:16] : pop_set == 2'd2 ? set_next_dist[47:32] : set_next_dist[15:0];
  assign next_valid   = pop_set == 2'd1 ? set_next_valid[1]    : pop_set == 2'd2 ? set_next_valid[2]    : set_next_valid[0];
  assign pop_residual = pop_set == 2'd1 ? set_residual[35:18]  : pop_set == 2'd2 ? set_residual[53:36]  : set_residual[17:0];

  // ==========================================================================
  // Squared diagonals
  // ==========================================================================

  reg [22:0] diag_square [0:1];

  always @(posedge clk) begin
    diag_square[0] <= $signed(diag[11:0])  * $signed(diag[11:0]);
    diag_square[1] <= $signed(diag[23:12]) * $signed(diag[23:12]);
  end

  // ==========================================================================
  // Stage 1: survivor or root
  // ==========================================================================

  // Level-0 survivors are final candidates and have no children here.
  wire take_pop = pop_valid && pop_level != 3'd0;

  reg        s1_valid;
  reg        s1_root;
  reg        s1_side;
  reg [3:0]  s1_index;
  reg [1:0]  s1_mod;
  reg [2:0]  s1_level;
  reg [15:0] s1_dist;
  reg [2:0]  s1_symbol;
  reg [17:0] s1_residual;

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= take_pop | root_valid;
  end

  always @(posedge clk) begin
    s1_root     <= root_valid;
    s1_side     <= root_valid ? root_side : pop_side;
    s1_index    <= root_valid ? 4'd0 : pop_index;
    s1_mod      <= root_valid ? root_mod : pop_mod;
    s1_level    <= pop_level;
    s1_dist     <= root_valid ? 16'd0 : pop_dist;
    s1_symbol   <= pop_symbol;
    s1_residual <= root_valid ? {{4{root_y[13]}}, root_y} : pop_residual;
  end

  // ==========================================================================
  // Stage 2: R[l-1][l] times the survivor's value
  // ==========================================================================

  wire [83:0] s1_column = s1_side ? column[167:84] : column[83:0];

  reg [11:0] s1_above;

  always @* begin
    case (s1_level)
      3'd1:    s1_above = s1_column[11:0];
      3'd2:    s1_above = s1_column[23:12];
      3'd3:    s1_above = s1_column[35:24];
      3'd4:    s1_above = s1_column[47:36];
      3'd5:    s1_above = s1_column[59:48];
      3'd6:    s1_above = s1_column[71:60];
      default: s1_above = s1_column[83:72];
    endcase
  end

  reg [4:0] s1_size;

  always @* begin
    case (s1_mod)
      2'd0:    s1_size = 5'd2;
      2'd1:    s1_size = 5'd4;
      default: s1_size = 5'd8;
    endcase
  end

  // PAM value 2s - (M-1), as a signed 5-bit number
  wire [4:0] s1_value = {1'b0, s1_symbol, 1'b1} - s1_size;

  reg        s2_valid;
  reg        s2_side;
  reg [3:0]  s2_index;
  reg [1:0]  s2_mod;
  reg [15:0] s2_dist;
  reg [17:0] s2_residual;
  reg [16:0] s2_product;

  wire signed [16:0] s1_product = $signed(s1_above) * $signed(s1_value);

  always @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    s2_side     <= s1_side;
    s2_index    <= s1_index;
    s2_mod      <= s1_mod;
    s2_dist     <= s1_dist;
    s2_residual <= s1_residual;
    s2_product  <= s1_root ? 17'd0 : s1_product;
  end

  // ==========================================================================
  // Stage 3: residual of the survivor's own level
  // ==========================================================================

  reg        s3_valid;
  reg        s3_side;
  reg [3:0]  s3_index;
  reg [1:0]  s3_mod;
  reg [15:0] s3_dist;
  reg [17:0] s3_residual;

  always @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge clk) begin
    s3_side     <= s2_side;
    s3_index    <= s2_index;
    s3_mod      <= s2_mod;
    s3_dist     <= s2_dist;
    s3_residual <= s2_residual - {s2_product[16], s2_product};
  end

  // ==========================================================================
  // Stage 4: partial products of z*z and z*R
  // ==========================================================================

  // z is split into a signed upper and an unsigned lower 9-bit half so that
  // no multiplier is wider than 9 x 12 in one cycle.
  wire signed [8:0]  s3_high = s3_residual[17:9];
  wire signed [9:0]  s3_low  = {1'b0, s3_residual[8:0]};
  wire signed [11:0] s3_diag = s3_side ? diag[23:12] : diag[11:0];

  reg        s4_valid;
  reg        s4_side;
  reg [3:0]  s4_index;
  reg [1:0]  s4_mod;
  reg [15:0] s4_dist;

  reg signed [17:0] s4_high_high;
  reg signed [18:0] s4_high_low;
  reg signed [18:0] s4_low_low;
  reg signed [20:0] s4_high_diag;
  reg signed [21:0] s4_low_diag;

  always @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always @(posedge clk) begin
    s4_side      <= s3_side;
    s4_index     <= s3_index;
    s4_mod       <= s3_mod;
    s4_dist      <= s3_dist;
    s4_high_high <= s3_high * s3_high;
    s4_high_low  <= s3_high * s3_low;
    s4_low_low   <= s3_low * s3_low;
    s4_high_diag <= s3_high * s3_diag;
    s4_low_diag  <= s3_low * s3_diag;
  end

  // ==========================================================================
  // Stage 5: z*z, z*R and the per-magnitude bias
  // ==========================================================================

  // bias[a] = R*R*a*a + 512 + 1024*D, for a = 1, 3, 5, 7. Adding 1024*D
  // before the shift by 10 gives D + inc exactly.
  wire [22:0] s4_square = s4_side ? diag_square[1] : diag_square[0];
  wire [28:0] s4_offset = {3'd0, s4_dist, 10'd512};

  reg        s5_valid;
  reg        s5_side;
  reg [3:0]  s5_index;
  reg [1:0]  s5_mod;

  reg signed [35:0] s5_zz;
  reg signed [31:0] s5_zr;
  reg        [28:0] s5_bias [0:3];

  always @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always @(posedge clk) begin
    s5_side  <= s4_side;
    s5_index <= s4_index;
    s5_mod   <= s4_mod;
    s5_zz    <= (s4_high_high <<< 18) + (s4_high_low <<< 10) + s4_low_low;
    s5_zr    <= (s4_high_diag <<< 9) + s4_low_diag;
    s5_bias[0] <= {6'd0, s4_square}                                          + s4_offset;
    s5_bias[1] <= {3'd0, s4_square, 3'd0} + {6'd0, s4_square}                + s4_offset;
    s5_bias[2] <= {2'd0, s4_square, 4'd0} + {3'd0, s4_square, 3'd0} + {6'd0, s4_square} + s4_offset;
    s5_bias[3] <= {1'd0, s4_square, 5'd0} + {2'd0, s4_square, 4'd0} + {6'd0, s4_square} + s4_offset;
  end

  // ==========================================================================
  // Stage 6: shared terms of each magnitude
  // ==========================================================================

  // sum[a] = z*z + bias[a], cross[a] = 2*a*z*R
  reg        s6_valid;
  reg        s6_side;
  reg [3:0]  s6_index;
  reg [1:0]  s6_mod;

  reg signed [36:0] s6_sum   [0:3];
  reg signed [35:0] s6_cross [0:3];

  wire signed [35:0] s5_zr_wide = s5_zr;

  always @(posedge clk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always @(posedge clk) begin
    s6_side     <= s5_side;
    s6_index    <= s5_index;
    s6_mod      <= s5_mod;
    s6_sum[0]   <= s5_zz + $signed({8'd0, s5_bias[0]});
    s6_sum[1]   <= s5_zz + $signed({8'd0, s5_bias[1]});
    s6_sum[2]   <= s5_zz + $signed({8'd0, s5_bias[2]});
    s6_sum[3]   <= s5_zz + $signed({8'd0, s5_bias[3]});
    s6_cross[0] <= s5_zr_wide <<< 1;
    s6_cross[1] <= (s5_zr_wide <<< 2) + (s5_zr_wide <<< 1);
    s6_cross[2] <= (s5_zr_wide <<< 3) + (s5_zr_wide <<< 1);
    s6_cross[3] <= (s5_zr_wide <<< 4) - (s5_zr_wide <<< 1);
  end

  // ==========================================================================
  // Stage 7: child distances
  // ==========================================================================

  // Child j has the PAM value 2j-7, so j = 3-k and j = 4+k share magnitude
  // 2k+1. For 16-QAM the children are j = 2..5 and for QPSK j = 3..4, which
  // keeps the symbol order.
  reg         s7_valid;
  reg         s7_side;
  reg [3:0]   s7_index;
  reg [1:0]   s7_mod;
  reg [127:0] s7_dist;
  reg [7:0]   s7_child;

  wire [7:0] s6_child = s6_mod == 2'd0 ? 8'b0001_1000
                      : s6_mod == 2'd1 ? 8'b0011_1100
                      :                  8'b1111_1111;

  always @(posedge clk) begin
    if (rst)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
  end

  always @(posedge clk) begin
    s7_side  <= s6_side;
    s7_index <= s6_index;
    s7_mod   <= s6_mod;
    s7_child <= s6_child;
  end

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_metric
      localparam MAGNITUDE = gc < 4 ? 3 - gc : gc - 4;

      // e*e + 512 + 1024*D, never negative
      wire signed [37:0] total = gc < 4 ? s6_sum[MAGNITUDE] + s6_cross[MAGNITUDE]
                                        : s6_sum[MAGNITUDE] - s6_cross[MAGNITUDE];
      wire saturated = |total[37:26];

      always @(posedge clk) begin
        s7_dist[16*gc +: 16] <= saturated ? 16'hFFFF : total[25:10];
      end
    end
  endgenerate

  // ==========================================================================
  // Stage 8: pairwise order of the children
  // ==========================================================================

  // Bit 8*i+j, i < j: child i sorts before child j. Children differ in
  // symbol, so equal keys go to the lower one.
  reg         s8_valid;
  reg         s8_side;
  reg [3:0]   s8_index;
  reg [1:0]   s8_mod;
  reg [127:0] s8_dist;
  reg [7:0]   s8_child;
  reg [63:0]  s8_ahead;

  always @(posedge clk) begin
    if (rst)
      s8_valid <= 1'b0;
    else
      s8_valid <= s7_valid;
  end

  always @(posedge clk) begin
    s8_side  <= s7_side;
    s8_index <= s7_index;
    s8_mod   <= s7_mod;
    s8_child <= s7_child;
  end

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_order
      wire [16:0] key = {!s7_child[gc], s7_dist[16*gc +: 16]};

      always @(posedge clk) begin
        s8_dist[16*gc +: 16] <= s7_dist[16*gc +: 16];
      end

      for (gp = gc + 1; gp < 8; gp = gp + 1) begin : g_pair
        wire [16:0] other = {!s7_child[gp], s7_dist[16*gp +: 16]};

        always @(posedge clk) begin
          s8_ahead[8*gc+gp] <= key <= other;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Stage 9: ranks and sorted list
  // ==========================================================================

  // rank of child i: the number of children that sort before it
  wire [23:0] rank;

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_rank
      wire [6:0] earlier;

      for (gp = 0; gp < 8; gp = gp + 1) begin : g_count
        if (gp < gc) begin : g_lower
          assign earlier[gp] = s8_ahead[8*gp+gc];
        end else if (gp > gc) begin : g_upper
          assign earlier[gp-1] = !s8_ahead[8*gc+gp];
        end
      end

      assign rank[3*gc +: 3] = earlier[0] + earlier[1] + earlier[2] + earlier[3]
                             + earlier[4] + earlier[5] + earlier[6];
    end
  endgenerate

  // place k of the sorted list takes the child whose rank is k
  reg         s9_valid;
  reg         s9_side;
  reg [3:0]   s9_index;
  reg [1:0]   s9_mod;
  reg [7:0]   s9_child;
  reg [127:0] s9_dist;
  reg [23:0]  s9_place;

  always @(posedge clk) begin
    if (rst)
      s9_valid <= 1'b0;
    else
      s9_valid <= s8_valid;
  end

  always @(posedge clk) begin
    s9_side  <= s8_side;
    s9_index <= s8_index;
    s9_mod   <= s8_mod;
  end

  generate
    for (gp = 0; gp < 8; gp = gp + 1) begin : g_sorted
      wire [7:0] chosen;

      for (gc = 0; gc < 8; gc = gc + 1) begin : g_match
        assign chosen[gc] = rank[3*gc +: 3] == gp;
      end

      reg [15:0] dist_or;
      reg [2:0]  place_or;
      reg        child_or;

      integer c;

      always @* begin
        dist_or  = 16'd0;
        place_or = 3'd0;
        child_or = 1'b0;
        for (c = 0; c < 8; c = c + 1) begin
          dist_or  = dist_or  | ({16{chosen[c]}} & s8_dist[16*c +: 16]);
          place_or = place_or | ({3{chosen[c]}} & c[2:0]);
          child_or = child_or | (chosen[c] & s8_child[c]);
        end
      end

      always @(posedge clk) begin
        s9_dist[16*gp +: 16] <= dist_or;
        s9_place[3*gp +: 3]  <= place_or;
        s9_child[gp]         <= child_or;
      end
    end
  endgenerate

  // ==========================================================================
  // Stage 10: list write and first-child insertion
  // ==========================================================================

  // symbol index = place - (8 - M) / 2
  wire [2:0] s9_shift = s9_mod == 2'd0 ? 3'd3 : s9_mod == 2'd1 ? 3'd2 : 3'd0;

  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_write
      assign write_symbols[3*gc +: 3] = s9_place[3*gc +: 3] - s9_shift;

      if (gc >= 2) begin : g_later
        assign write_later_dist[16*(gc-2) +: 16] = s9_dist[16*gc +: 16];
        assign write_later_valid[gc-2]           = s9_child[gc];
      end
    end
  endgenerate

  assign write_valid    = s9_valid;
  assign write_side     = s9_side;
  assign write_index    = s9_index;

  assign load_valid     = s9_valid;
  assign load_bank      = s9_side ? load_set[3:2] : load_set[1:0];
  assign load_dist      = s9_dist[15:0];
  assign load_parent    = s9_index;
  assign load_next_dist = s9_dist[31:16];

endmodule
