// ============================================================================
// mdet_resid.v : record path of one slot with its SRAM schedule
// ============================================================================
module mdet_resid #(
  parameter SIDE     = 0,
  parameter SEQ_BITS = 4
) (
  input                     clk,
  input                     rst,
  input                     scan_en,

  input  [3:0]              turn_phase,
  input                     turn_side,

  input                     pop_valid,
  input  [15:0]             pop_dist,
  input  [3:0]              pop_parent,
  input  [2:0]              pop_symbol,

  input                     slot_active,
  input  [2:0]              slot_level,
  input  [1:0]              slot_mod,
  input  [SEQ_BITS-1:0]     slot_seq,
  input  [83:0]             column,
  input  [97:0]             root_y,

  output                    sram_enable,
  output                    sram_write,
  output [5:0]              sram_address,
  output [255:0]            sram_write_data,
  input  [255:0]            sram_read_data,

  output                    residual_valid,
  output [3:0]              residual_index,
  output [17:0]             residual_data,

  output reg                cand_valid,
  output reg                cand_real,
  output reg                cand_last,
  output reg [23:0]         cand_path,
  output reg [15:0]         cand_dist,
  output reg [SEQ_BITS-1:0] cand_seq,
  output reg [1:0]          cand_mod
);

  genvar gq;
  genvar gk;

  // ==========================================================================
  // Access schedule
  // ==========================================================================

  // step counts cycles from the start T of this slot's turn. Pop c is read
  // at step 1, 2, 3, 5, ..., 19, 20 and written at 4, 6, ..., 18, 21, 22,
  // 23, 24; step 24 is step 0 of the next turn.
  wire       own_turn = turn_side == SIDE;
  wire [4:0] step     = own_turn ? {1'b0, turn_phase} : {1'b0, turn_phase} + 5'd12;

  reg       read_slot;
  reg [3:0] read_index;
  reg       write_slot;
  reg [3:0] write_index;

  always @* begin
    read_slot   = 1'b0;
    read_index  = 4'd0;
    write_slot  = 1'b0;
    write_index = 4'd0;
    case (step)
      5'd0:    begin write_slot = 1'b1; write_index = 4'd11; end
      5'd1:    begin read_slot  = 1'b1; read_index  = 4'd0;  end
      5'd2:    begin read_slot  = 1'b1; read_index  = 4'd1;  end
      5'd3:    begin read_slot  = 1'b1; read_index  = 4'd2;  end
      5'd4:    begin write_slot = 1'b1; write_index = 4'd0;  end
      5'd5:    begin read_slot  = 1'b1; read_index  = 4'd3;  end
      5'd6:    begin write_slot = 1'b1; write_index = 4'd1;  end
      5'd7:    begin read_slot  = 1'b1; read_index  = 4'd4;  end
      5'd8:    begin write_slot = 1'b1; write_index = 4'd2;  end
      5'd9:    begin read_slot  = 1'b1; read_index  = 4'd5;  end
      5'd10:   begin write_slot = 1'b1; write_index = 4'd3;  end
      5'd11:   begin read_slot  = 1'b1; read_index  = 4'd6;  end
      5'd12:   begin write_slot = 1'b1; write_index = 4'd4;  end
      5'd13:   begin read_slot  = 1'b1; read_index  = 4'd7;  end
      5'd14:   begin write_slot = 1'b1; write_index = 4'd5;  end
      5'd15:   begin read_slot  = 1'b1; read_index  = 4'd8;  end
      5'd16:   begin write_slot = 1'b1; write_index = 4'd6;  end
      5'd17:   begin read_slot  = 1'b1; read_index  = 4'd9;  end
      5'd18:   begin write_slot = 1'b1; write_index = 4'd7;  end
      5'd19:   begin read_slot  = 1'b1; read_index  = 4'd10; end
      5'd20:   begin read_slot  = 1'b1; read_index  = 4'd11; end
      5'd21:   begin write_slot = 1'b1; write_index = 4'd8;  end
      5'd22:   begin write_slot = 1'b1; write_index = 4'd9;  end
      5'd23:   begin write_slot = 1'b1; write_index = 4'd10; end
      default: begin end
    endcase
  end

  // ==========================================================================
  // Turn registers
  // ==========================================================================

  // Taken at step 0, so the write of the previous turn's last record at
  // the same step still sees the previous level.
  wire turn_start = own_turn && turn_phase == 4'd0;

  reg                turn_active;
  reg [2:0]          turn_level;
  reg [1:0]          turn_mod;
  reg [SEQ_BITS-1:0] turn_seq;

  always @(posedge clk) begin
    if (rst) begin
      turn_active <= 1'b0;
      turn_level  <= 3'd0;
    end else if (turn_start) begin
      turn_active <= slot_active;
      turn_level  <= slot_level;
    end
  end

  always @(posedge clk) begin
    if (turn_start) begin
      turn_mod <= slot_mod;
      turn_seq <= slot_seq;
    end
  end

  reg [4:0] level_size;

  always @* begin
    case (turn_mod)
      2'd0:    level_size = 5'd2;
      2'd1:    level_size = 5'd4;
      default: level_size = 5'd8;
    endcase
  end

  // ==========================================================================
  // Pop queue
  // ==========================================================================

  // padded to 16 entries, so that every index reads a defined value
  wire [15:0]  queue_valid;
  wire [63:0]  queue_parent;
  wire [47:0]  queue_symbol;
  wire [255:0] queue_dist;

  assign queue_valid[15:12]    = 4'd0;
  assign queue_parent[63:48]   = 16'd0;
  assign queue_symbol[47:36]   = 12'd0;
  assign queue_dist[255:192]   = 64'd0;

  generate
    for (gq = 0; gq < 12; gq = gq + 1) begin : g_queue
      wire queue_clk;

      mdet_icg u_icg (
        .clk         (clk),
        .enable      ((own_turn && turn_phase == gq) | rst),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      reg        entry_valid;
      reg [3:0]  entry_parent;
      reg [2:0]  entry_symbol;
      reg [15:0] entry_dist;

      always @(posedge queue_clk) begin
        if (rst)
          entry_valid <= 1'b0;
        else
          entry_valid <= pop_valid;
      end

      always @(posedge queue_clk) begin
        entry_parent <= pop_parent;
        entry_symbol <= pop_symbol;
        entry_dist   <= pop_dist;
      end

      assign queue_valid[gq]          = entry_valid;
      assign queue_parent[4*gq +: 4]  = entry_parent;
      assign queue_symbol[3*gq +: 3]  = entry_symbol;
      assign queue_dist[16*gq +: 16]  = entry_dist;
    end
  endgenerate

  // ==========================================================================
  // Parent read
  // ==========================================================================

  // At level 7 the parent is the root, taken from the vector register.
  wire       read_live = read_slot && turn_active && queue_valid[read_index];
  wire       read_root = turn_level == 3'd7;
  wire       read_sram = read_live && !read_root;
  wire [3:0] read_parent = queue_parent[4*read_index +: 4];

  reg        read_slot_q;
  reg        read_live_q;
  reg        read_root_q;
  reg [3:0]  read_index_q;
  reg [2:0]  read_symbol_q;
  reg [15:0] read_dist_q;

  always @(posedge clk) begin
    if (rst) begin
      read_slot_q <= 1'b0;
      read_live_q <= 1'b0;
    end else begin
      read_slot_q <= read_slot;
      read_live_q <= read_live;
    end
  end

  always @(posedge clk) begin
    read_root_q   <= read_root;
    read_index_q  <= read_index;
    read_symbol_q <= queue_symbol[3*read_index +: 3];
    read_dist_q   <= queue_dist[16*read_index +: 16];
  end

  // ==========================================================================
  // Read data and products
  // ==========================================================================

  // The SRAM output is sampled only in the cycle after a read access.
  wire [125:0] root_record;

  generate
    for (gk = 0; gk < 7; gk = gk + 1) begin : g_root
      assign root_record[18*gk +: 18] = {{4{root_y[14*gk+13]}}, root_y[14*gk +: 14]};
    end
  endgenerate

  wire data_clk;

  mdet_icg u_data_icg (
    .clk         (clk),
    .enable      (read_live_q | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  reg        data_slot;
  reg        data_live;
  reg [3:0]  data_index;
  reg [2:0]  data_symbol;
  reg [15:0] data_dist;

  always @(posedge clk) begin
    if (rst) begin
      data_slot <= 1'b0;
      data_live <= 1'b0;
    end else begin
      data_slot <= read_slot_q;
      data_live <= read_live_q;
    end
  end

  always @(posedge clk) begin
    data_index  <= read_index_q;
    data_symbol <= read_symbol_q;
    data_dist   <= read_dist_q;
  end

  // PAM value 2s - (M-1) of the survivor
  wire [4:0] read_value = {1'b0, read_symbol_q, 1'b1} - level_size;

  reg [23:0]  data_path;
  reg [125:0] data_z;
  reg [118:0] data_product;

  always @(posedge data_clk) begin
    data_path <= read_root_q ? 24'd0       : sram_read_data[23:0];
    data_z    <= read_root_q ? root_record : sram_read_data[149:24];
  end

  generate
    for (gk = 0; gk < 7; gk = gk + 1) begin : g_product
      always @(posedge data_clk) begin
        data_product[17*gk +: 17] <= $signed(column[12*gk +: 12]) * $signed(read_value);
      end
    end
  endgenerate

  // ==========================================================================
  // Residual update
  // ==========================================================================

  // A new record moves to the hold register when the next one arrives. By
  // the schedule, records 0 and 11 are written from the update register and
  // the others from the hold register.
  wire update_clk;

  mdet_icg u_update_icg (
    .clk         (clk),
    .enable      (data_slot | rst),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  wire [23:0]  next_path;
  wire [125:0] next_z;

  generate
    for (gk = 0; gk < 8; gk = gk + 1) begin : g_path
      assign next_path[3*gk +: 3] = turn_level == gk ? data_symbol : data_path[3*gk +: 3];
    end

    for (gk = 0; gk < 7; gk = gk + 1) begin : g_update
      wire [16:0] product = data_product[17*gk +: 17];

      assign next_z[18*gk +: 18] = data_z[18*gk +: 18] - {product[16], product};
    end
  endgenerate

  reg         update_fresh;
  reg         update_live;
  reg [3:0]   update_index;
  reg [15:0]  update_dist;
  reg [23:0]  update_path;
  reg [125:0] update_z;

  reg         hold_live;
  reg [15:0]  hold_dist;
  reg [23:0]  hold_path;
  reg [125:0] hold_z;

  always @(posedge clk) begin
    if (rst)
      update_fresh <= 1'b0;
    else
      update_fresh <= data_slot;
  end

  always @(posedge update_clk) begin
    if (rst) begin
      update_live <= 1'b0;
      hold_live   <= 1'b0;
    end else begin
      update_live <= data_live;
      hold_live   <= update_live;
    end
  end

  always @(posedge update_clk) begin
    update_index <= data_index;
    update_dist  <= data_dist;
    update_path  <= next_path;
    update_z     <= next_z;
    hold_dist    <= update_dist;
    hold_path    <= update_path;
    hold_z       <= update_z;
  end

  // ==========================================================================
  // Residual for the enumerator
  // ==========================================================================

  // z[l-2] of a new record at level l is the e2 of its list entry
  reg [17:0] below_residual;

  always @* begin
    case (turn_level)
      3'd2:    below_residual = update_z[17:0];
      3'd3:    below_residual = update_z[35:18];
      3'd4:    below_residual = update_z[53:36];
      3'd5:    below_residual = update_z[71:54];
      3'd6:    below_residual = update_z[89:72];
      default: below_residual = update_z[107:90];
    endcase
  end

  assign residual_valid = update_fresh && update_live && turn_level >= 3'd2;
  assign residual_index = update_index;
  assign residual_data  = below_residual;

  // ==========================================================================
  // Child write and candidates
  // ==========================================================================

  wire         from_update   = write_index == 4'd0 || write_index == 4'd11;
  wire         source_live   = from_update ? update_live : hold_live;
  wire [15:0]  source_dist   = from_update ? update_dist : hold_dist;
  wire [23:0]  source_path   = from_update ? update_path : hold_path;
  wire [125:0] source_z      = from_update ? update_z    : hold_z;

  wire write_sram = write_slot && source_live && turn_level != 3'd0;

  assign sram_enable     = read_sram | write_sram;
  assign sram_write      = write_sram;
  assign sram_address    = write_slot ? {turn_level[0], 1'b0, write_index} : {!turn_level[0], 1'b0, read_parent};
  assign sram_write_data = {106'd0, source_z, source_path};

  always @(posedge clk) begin
    if (rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= write_slot && turn_active && turn_level == 3'd0;
  end

  always @(posedge clk) begin
    cand_real <= source_live;
    cand_last <= write_index == 4'd11;
    cand_path <= source_path;
    cand_dist <= source_dist;
    cand_seq  <= turn_seq;
    cand_mod  <= turn_mod;
  end

endmodule
