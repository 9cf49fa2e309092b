// ============================================================================
// mdet.v : K-best 4x4 MIMO detector top
// ============================================================================
// The top is mdet as released, or with MDET3 defined the three-lane
// derivative mdet3. The scan chains are stitched after synthesis: the last
// one takes the hclk flops, the others the clk flops.
`ifdef MDET3
module mdet3 #(
  parameter LANES  = 3,
  parameter CHAINS = 6
) (
`else
module mdet #(
  parameter LANES  = 2,
  parameter CHAINS = 4
) (
`endif
  input          clk,
  input          rst_n,

  input  [127:0] in_data,
  input          in_valid,
  output         in_ready,

  output [159:0] out_data,
  output         out_valid,
  input          out_ready,

  input          hclk,
  input          hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,

  input          scan_en,
  input          test_mode,
  input  [CHAINS-1:0] scan_in,
  output [CHAINS-1:0] scan_out
);

  // Entry numbers of the output buffer travel with each vector
  localparam SEQ_BITS = $clog2(2 * LANES + 2);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire rst;
  wire hrst;

  mdet_rst_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  mdet_rst_sync u_fabric_reset (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (hrst)
  );

  // ==========================================================================
  // Input unpacker
  // ==========================================================================

  wire [3:0]                  turn_phase;
  wire                        turn_side;
  wire [LANES-1:0]            load_valid;
  wire                        load_side;
  wire [111:0]                load_y;
  wire                        load_bslot;
  wire [SEQ_BITS-1:0]         load_seq;
  wire [2*LANES-1:0]          slot_free;
  wire [LANES-1:0]            done_valid;
  wire [LANES-1:0]            done_bslot;

  wire                        rf_write;
  wire                        rf_write_bslot;
  wire [1:0]                  rf_write_beat;
  wire [119:0]                rf_write_fields;
  wire                        rf_mod_write;
  wire                        rf_mod_bslot;
  wire [1:0]                  rf_mod_value;

  wire                        alloc_valid;
  wire [15:0]                 alloc_tag;
  wire                        alloc_ready;
  wire [SEQ_BITS-1:0]         alloc_seq;

  wire                        batch_event;
  wire                        mod_error_event;
  wire                        framing_error;

  mdet_unpack #(
    .LANES    (LANES),
    .SEQ_BITS (SEQ_BITS)
  ) u_unpack (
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
    .rf_bslot        (rf_write_bslot),
    .rf_beat         (rf_write_beat),
    .rf_fields       (rf_write_fields),
    .rf_mod_write    (rf_mod_write),
    .rf_mod_bslot    (rf_mod_bslot),
    .rf_mod          (rf_mod_value),
    .alloc_ready     (alloc_ready),
    .alloc_seq       (alloc_seq),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .batch_event     (batch_event),
    .mod_error_event (mod_error_event),
    .framing_error   (framing_error)
  );

  // ==========================================================================
  // R register file
  // ==========================================================================

  wire [LANES-1:0]            rf_read_bslot;
  wire [3*LANES-1:0]          rf_read_col;
  wire [96*LANES-1:0]         rf_read_column;
  wire [12*LANES-1:0]         rf_read_prev_diag;
  wire [2*LANES-1:0]          rf_read_mod;

  mdet_rfile #(
    .LANES (LANES)
  ) u_rfile (
    .clk            (clk),
    .write_valid    (rf_write),
    .write_bslot    (rf_write_bslot),
    .write_beat     (rf_write_beat),
    .write_fields   (rf_write_fields),
    .mod_valid      (rf_mod_write),
    .mod_bslot      (rf_mod_bslot),
    .mod_value      (rf_mod_value),
    .read_bslot     (rf_read_bslot),
    .read_col       (rf_read_col),
    .read_column    (rf_read_column),
    .read_prev_diag (rf_read_prev_diag),
    .read_mod       (rf_read_mod)
  );

  // ==========================================================================
  // Detector lanes
  // ==========================================================================

  wire [2*LANES-1:0]          cand_valid;
  wire [2*LANES-1:0]          cand_real;
  wire [2*LANES-1:0]          cand_last;
  wire [48*LANES-1:0]         cand_path;
  wire [32*LANES-1:0]         cand_dist;
  wire [2*SEQ_BITS*LANES-1:0] cand_seq;
  wire [4*LANES-1:0]          cand_mod;

  genvar gl;

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane
      mdet_lane #(
        .SEQ_BITS (SEQ_BITS)
      ) u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .turn_phase   (turn_phase),
        .turn_side    (turn_side),
        .load_valid   (load_valid[gl]),
        .load_side    (load_side),
        .load_y       (load_y),
        .load_bslot   (load_bslot),
        .load_seq     (load_seq),
        .slot_free    (slot_free[2*gl +: 2]),
        .rf_bslot     (rf_read_bslot[gl]),
        .rf_col       (rf_read_col[3*gl +: 3]),
        .rf_column    (rf_read_column[96*gl +: 96]),
        .rf_prev_diag (rf_read_prev_diag[12*gl +: 12]),
        .rf_mod       (rf_read_mod[2*gl +: 2]),
        .done_valid   (done_valid[gl]),
        .done_bslot   (done_bslot[gl]),
        .cand_valid   (cand_valid[2*gl +: 2]),
        .cand_real    (cand_real[2*gl +: 2]),
        .cand_last    (cand_last[2*gl +: 2]),
        .cand_path    (cand_path[48*gl +: 48]),
        .cand_dist    (cand_dist[32*gl +: 32]),
        .cand_seq     (cand_seq[2*SEQ_BITS*gl +: 2*SEQ_BITS]),
        .cand_mod     (cand_mod[4*gl +: 4])
      );
    end
  endgenerate

  // ==========================================================================
  // LLR generator
  // ==========================================================================

  wire [7:0] cfg_scale;
  wire [4:0] cfg_clip;
  wire       vector_event;

  mdet_llr #(
    .LANES    (LANES),
    .SEQ_BITS (SEQ_BITS)
  ) u_llr (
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

  // ==========================================================================
  // Register block
  // ==========================================================================

  // Burst and protection types change nothing for single-word registers,
  // so ahb_hburst and ahb_hprot are not read
  mdet_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .clk             (clk),
    .rst             (rst),
    .batch_event     (batch_event),
    .mod_error_event (mod_error_event),
    .vector_event    (vector_event),
    .framing_error   (framing_error),
    .cfg_scale       (cfg_scale),
    .cfg_clip        (cfg_clip)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after synthesis
  assign scan_out = {CHAINS{1'b0}};

endmodule
