// ============================================================================
// mdet_rfile.v : R of two batches with one column port a lane
// ============================================================================
module mdet_rfile #(
  parameter LANES = 3
) (
  input                    clk,

  input                    write_valid,
  input                    write_bslot,
  input  [1:0]             write_beat,
  input  [119:0]           write_fields,
  input                    mod_valid,
  input                    mod_bslot,
  input  [1:0]             mod_value,

  input  [LANES-1:0]       read_bslot,
  input  [3*LANES-1:0]     read_col,
  output [96*LANES-1:0]    read_column,
  output [12*LANES-1:0]    read_prev_diag,
  output [2*LANES-1:0]     read_mod
);

  localparam FIELDS = 36;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Field f of batch slot b sits at bits 12*(36*b+f) and holds R[i][j] with
  // f = j*(j+1)/2 + i. R beat f/10 carries it at bits 12*(f%10).
  reg [12*2*FIELDS-1:0] fields;
  reg [3:0]             mods;

  genvar gb;
  genvar gf;

  generate
    for (gb = 0; gb < 2; gb = gb + 1) begin : g_store
      for (gf = 0; gf < FIELDS; gf = gf + 1) begin : g_field
        localparam integer BEAT = gf / 10;

        always @(posedge clk) begin
          if (write_valid && write_bslot == gb && write_beat == BEAT[1:0])
            fields[12*(FIELDS*gb+gf) +: 12] <= write_fields[12*(gf%10) +: 12];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (mod_valid && !mod_bslot)
      mods[1:0] <= mod_value;
    if (mod_valid && mod_bslot)
      mods[3:2] <= mod_value;
  end

  // ==========================================================================
  // Column table
  // ==========================================================================

  // Entry 8*b+col: R[0..7][col] of slot b with zeros below the diagonal,
  // and R[col-1][col-1] (zero for column 0)
  wire [95:0] column_table [0:15];
  wire [11:0] diag_table   [0:15];

  genvar gc;
  genvar gi;

  generate
    for (gb = 0; gb < 2; gb = gb + 1) begin : g_slot
      for (gc = 0; gc < 8; gc = gc + 1) begin : g_col
        for (gi = 0; gi < 8; gi = gi + 1) begin : g_row
          if (gi <= gc) begin : g_upper
            assign column_table[8*gb+gc][12*gi +: 12] = fields[12*(FIELDS*gb + gc*(gc+1)/2 + gi) +: 12];
          end else begin : g_lower
            assign column_table[8*gb+gc][12*gi +: 12] = 12'd0;
          end
        end

        if (gc == 0) begin : g_first
          assign diag_table[8*gb+gc] = 12'd0;
        end else begin : g_other
          assign diag_table[8*gb+gc] = fields[12*(FIELDS*gb + (gc-1)*gc/2 + gc-1) +: 12];
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Read ports
  // ==========================================================================

  genvar gl;

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_port
      wire [3:0] entry = {read_bslot[gl], read_col[3*gl +: 3]};

      assign read_column[96*gl +: 96]    = column_table[entry];
      assign read_prev_diag[12*gl +: 12] = diag_table[entry];
      assign read_mod[2*gl +: 2]         = read_bslot[gl] ? mods[3:2] : mods[1:0];
    end
  endgenerate

endmodule
