// ============================================================================
// mdet_sorter.v : survivor sorter with three sorted banks
// ============================================================================
module mdet_sorter (
  input         clk,
  input         rst,
  input         scan_en,

  input  [1:0]  pop_bank,
  input         pop_last,
  input  [15:0] next_dist,
  input         next_valid,

  input         load_valid,
  input  [1:0]  load_bank,
  input  [15:0] load_dist,
  input  [3:0]  load_parent,
  input  [15:0] load_next_dist,

  output        pop_valid,
  output [15:0] pop_dist,
  output [3:0]  pop_parent
);

  localparam BANKS   = 3;
  localparam ENTRIES = 12;

  wire [BANKS-1:0]    head_valid;
  wire [16*BANKS-1:0] head_dist;
  wire [4*BANKS-1:0]  head_parent;

  genvar gb;
  genvar ge;

  generate
    for (gb = 0; gb < BANKS; gb = gb + 1) begin : g_bank

      // ======================================================================
      // Bank control
      // ======================================================================

      wire popping = pop_bank == gb;
      wire loading = load_valid && load_bank == gb;

      wire gated_clk;

      mdet_icg u_icg (
        .clk         (clk),
        .enable      (popping | loading | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // Entry i at bits [i] and [16*i +: 16]. Each entry also carries the
      // distance of its parent's following child, so that the pop-to-pop
      // loop inserts from a register of entry 0 and not through a mux
      // indexed by the parent.
      wire [ENTRIES-1:0]    valid;
      wire [16*ENTRIES-1:0] dists;
      wire [4*ENTRIES-1:0]  parents;
      wire [ENTRIES-1:0]    follow_valid;
      wire [16*ENTRIES-1:0] follow_dists;

      // ======================================================================
      // Inserted key
      // ======================================================================

      // A popping bank inserts the popped parent's next child, a loading
      // bank a first child from the enumerator.
      wire        insert_valid        = popping ? valid[0] & follow_valid[0] : loading;
      wire [15:0] insert_dist         = popping ? follow_dists[15:0]        : load_dist;
      wire [3:0]  insert_parent       = popping ? parents[3:0]              : load_parent;
      wire        insert_follow_valid = popping ? next_valid                : 1'b1;
      wire [15:0] insert_follow_dist  = popping ? next_dist                 : load_next_dist;

      // ahead[i]: the inserted key sorts ahead of entry i
      wire [ENTRIES-1:0] ahead;

      for (ge = 0; ge < ENTRIES; ge = ge + 1) begin : g_compare
        wire [19:0] key = {dists[16*ge +: 16], parents[4*ge +: 4]};

        assign ahead[ge] = insert_valid && (!valid[ge] || {insert_dist, insert_parent} < key);
      end

      // ======================================================================
      // Entries
      // ======================================================================

      // Popping: entry i takes entry i+1 while that one stays ahead of the
      // key, then the key once, and keeps its value after that.
      // Loading: entry i keeps its value while it stays ahead of the key,
      // then takes the key once, and entry i-1 after that.
      for (ge = 0; ge < ENTRIES; ge = ge + 1) begin : g_entry
        localparam FIRST    = ge == 0;
        localparam LAST     = ge == ENTRIES - 1;
        localparam NEXT     = LAST  ? ge : ge + 1;
        localparam PREVIOUS = FIRST ? ge : ge - 1;

        wire ahead_self     = ahead[ge];
        wire ahead_next     = LAST  ? 1'b1 : ahead[NEXT];
        wire ahead_previous = FIRST ? 1'b0 : ahead[PREVIOUS];

        wire take_insert   = popping ? ahead_next && !(!FIRST && ahead_self)
                                     : ahead_self && !ahead_previous;
        wire take_next     = popping && !ahead_next;
        wire take_previous = !popping && ahead_previous;

        reg        entry_valid;
        reg [15:0] entry_dist;
        reg [3:0]  entry_parent;
        reg        entry_follow_valid;
        reg [15:0] entry_follow_dist;

        always @(posedge gated_clk) begin
          if (take_insert) begin
            entry_dist         <= insert_dist;
            entry_parent       <= insert_parent;
            entry_follow_valid <= insert_follow_valid;
            entry_follow_dist  <= insert_follow_dist;
          end else if (take_next) begin
            entry_dist         <= dists[16*NEXT +: 16];
            entry_parent       <= parents[4*NEXT +: 4];
            entry_follow_valid <= follow_valid[NEXT];
            entry_follow_dist  <= follow_dists[16*NEXT +: 16];
          end else if (take_previous) begin
            entry_dist         <= dists[16*PREVIOUS +: 16];
            entry_parent       <= parents[4*PREVIOUS +: 4];
            entry_follow_valid <= follow_valid[PREVIOUS];
            entry_follow_dist  <= follow_dists[16*PREVIOUS +: 16];
          end
        end

        // valid bit, cleared after the last pop of a turn
        always @(posedge gated_clk) begin
          if (rst || (popping && pop_last))
            entry_valid <= 1'b0;
          else if (take_insert)
            entry_valid <= insert_valid;
          else if (take_next)
            entry_valid <= valid[NEXT];
          else if (take_previous)
            entry_valid <= valid[PREVIOUS];
        end

        assign valid[ge]                 = entry_valid;
        assign dists[16*ge +: 16]        = entry_dist;
        assign parents[4*ge +: 4]        = entry_parent;
        assign follow_valid[ge]          = entry_follow_valid;
        assign follow_dists[16*ge +: 16] = entry_follow_dist;
      end

      assign head_valid[gb]          = valid[0];
      assign head_dist[16*gb +: 16]  = dists[15:0];
      assign head_parent[4*gb +: 4]  = parents[3:0];
    end
  endgenerate

  // ==========================================================================
  // Popped entry
  // ==========================================================================

  assign pop_valid  = pop_bank == 2'd1 ? head_valid[1]    : pop_bank == 2'd2 ? head_valid[2]     : head_valid[0];
  assign pop_dist   = pop_bank == 2'd1 ? head_dist[31:16] : pop_bank == 2'd2 ? head_dist[47:32]  : head_dist[15:0];
  assign pop_parent = pop_bank == 2'd1 ? head_parent[7:4] : pop_bank == 2'd2 ? head_parent[11:8] : head_parent[3:0];

endmodule
