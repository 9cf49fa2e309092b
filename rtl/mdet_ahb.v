// ============================================================================
// mdet_ahb.v : AHB-Lite registers, core counters and their exchange
// ============================================================================
module mdet_ahb #(
  parameter LANES = 3
) (
  input             hclk,
  input             hrst,

  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output reg        ahb_hreadyout,
  output reg        ahb_hresp,
  output reg [31:0] ahb_hrdata,

  input             clk,
  input             rst,

  input             batch_event,
  input             mod_error_event,
  input             vector_event,
  input             framing_error,
  output reg [7:0]  cfg_scale,
  output reg [4:0]  cfg_clip
);

  localparam [31:0] ID_VALUE    = 32'h4D444554;
  localparam [7:0]  SCALE_RESET = 8'h08;
  localparam [4:0]  CLIP_RESET  = 5'h1F;

  localparam [11:0] ADDR_ID         = 12'h000;
  localparam [11:0] ADDR_LLR_CFG    = 12'h004;
  localparam [11:0] ADDR_STATUS     = 12'h008;
  localparam [11:0] ADDR_VECTORS    = 12'h00C;
  localparam [11:0] ADDR_BATCHES    = 12'h010;
  localparam [11:0] ADDR_MOD_ERRORS = 12'h014;
  localparam [11:0] ADDR_PARAMS     = 12'h018;

  localparam [2:0]  LANE_COUNT   = LANES;
  localparam [3:0]  BUFFER_COUNT = 2 * LANES + 2;
  localparam [31:0] PARAMS_VALUE = {24'd0, BUFFER_COUNT, 1'b0, LANE_COUNT};

  // ==========================================================================
  // Core side
  // ==========================================================================

  wire        request;
  wire        request_seen;
  reg  [12:0] cfg_hold;

  reg         acknowledge;
  reg  [31:0] vectors;
  reg  [31:0] batches;
  reg  [15:0] mod_errors;

  reg  [31:0] core_snap_vectors;
  reg  [31:0] core_snap_batches;
  reg  [15:0] core_snap_mod_errors;
  reg         core_snap_framing;

  mdet_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The acknowledge follows the request even through a core reset, so a
  // reset never cuts a handshake short and the snapshot stays stable until
  // the fabric side has taken it.
  wire capture = request_seen & ~acknowledge;

  always @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // counters and configuration
  always @(posedge clk) begin
    if (rst) begin
      cfg_scale  <= SCALE_RESET;
      cfg_clip   <= CLIP_RESET;
      vectors    <= 32'd0;
      batches    <= 32'd0;
      mod_errors <= 16'd0;
    end else begin
      if (capture) begin
        cfg_scale <= cfg_hold[7:0];
        cfg_clip  <= cfg_hold[12:8];
      end
      vectors    <= vectors    + {31'd0, vector_event};
      batches    <= batches    + {31'd0, batch_event};
      mod_errors <= mod_errors + {15'd0, mod_error_event};
    end
  end

  // snapshot, also taken in reset so that cleared counters show
  always @(posedge clk) begin
    if (capture) begin
      core_snap_vectors    <= vectors;
      core_snap_batches    <= batches;
      core_snap_mod_errors <= mod_errors;
      core_snap_framing    <= framing_error;
    end
  end

  // ==========================================================================
  // Exchange, fabric side
  // ==========================================================================

  wire        acknowledge_seen;
  reg         request_q;
  reg         fresh;
  reg         cfg_synced;
  reg  [12:0] llr_cfg;
  reg  [31:0] snap_vectors;
  reg  [31:0] snap_batches;
  reg  [15:0] snap_mod_errors;
  reg         snap_framing;
  reg         write_pending;

  assign request = request_q;

  mdet_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  wire exchange_start = ~request_q & ~acknowledge_seen;
  wire exchange_done  =  request_q &  acknowledge_seen;

  // An exchange is fresh when it started after the last write of LLR_CFG.
  // A core reset leaves CFG_SYNCED set, since the core takes the value again
  // at the next exchange, before any vector accepted after the reset ends.
  always @(posedge hclk) begin
    if (hrst) begin
      request_q       <= 1'b0;
      fresh           <= 1'b0;
      cfg_synced      <= 1'b0;
      llr_cfg         <= {CLIP_RESET, SCALE_RESET};
      snap_vectors    <= 32'd0;
      snap_batches    <= 32'd0;
      snap_mod_errors <= 16'd0;
      snap_framing    <= 1'b0;
    end else begin
      if (exchange_start) begin
        request_q <= 1'b1;
        fresh     <= 1'b1;
      end

      if (exchange_done) begin
        request_q       <= 1'b0;
        cfg_synced      <= fresh;
        snap_vectors    <= core_snap_vectors;
        snap_batches    <= core_snap_batches;
        snap_mod_errors <= core_snap_mod_errors;
        snap_framing    <= core_snap_framing;
      end

      if (write_pending) begin
        llr_cfg    <= ahb_hwdata[12:0];
        fresh      <= 1'b0;
        cfg_synced <= 1'b0;
      end
    end
  end

  // Held from the request until the next one. It keeps its value in a fabric
  // reset, because the core may still sample it on the request that the
  // reset has just withdrawn.
  always @(posedge hclk) begin
    if (!hrst && exchange_start)
      cfg_hold <= llr_cfg;
  end

  // ==========================================================================
  // Address phase
  // ==========================================================================

  // An address phase that falls in reset is held, with hreadyout low, and
  // completes in the first cycle out of reset. A fabric reset lasts two
  // cycles past hresetn, so a transfer is held for two cycles in reset at
  // most. Both flags follow the bus alone in reset, not their own value, so
  // they are known after one reset cycle in a four-state simulation.
  reg        pending;
  reg        pending_aged;
  reg [11:0] held_addr;
  reg        held_write;
  reg [2:0]  held_size;
  reg        error_second;

  wire        address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire        start         = pending | address_phase;
  wire [11:0] access_addr   = pending ? held_addr  : ahb_haddr;
  wire        access_write  = pending ? held_write : ahb_hwrite;
  wire [2:0]  access_size   = pending ? held_size  : ahb_hsize;

  always @(posedge hclk) begin
    if (!pending) begin
      held_addr  <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_size  <= ahb_hsize;
    end
  end

  // decode
  wire sel_id         = access_addr == ADDR_ID;
  wire sel_llr_cfg    = access_addr == ADDR_LLR_CFG;
  wire sel_status     = access_addr == ADDR_STATUS;
  wire sel_vectors    = access_addr == ADDR_VECTORS;
  wire sel_batches    = access_addr == ADDR_BATCHES;
  wire sel_mod_errors = access_addr == ADDR_MOD_ERRORS;
  wire sel_params     = access_addr == ADDR_PARAMS;

  wire known = sel_id | sel_llr_cfg | sel_status | sel_vectors | sel_batches | sel_mod_errors | sel_params;
  wire legal = known && access_size == 3'd2 && (!access_write || sel_llr_cfg);

  // A read right after a write of LLR_CFG sees the written value
  wire [12:0] cfg_view    = write_pending ? ahb_hwdata[12:0] : llr_cfg;
  wire        synced_view = cfg_synced & ~write_pending;

  wire [31:0] read_value = ({32{sel_id}}         & ID_VALUE)
                         | ({32{sel_llr_cfg}}    & {19'd0, cfg_view})
                         | ({32{sel_status}}     & {30'd0, synced_view, snap_framing})
                         | ({32{sel_vectors}}    & snap_vectors)
                         | ({32{sel_batches}}    & snap_batches)
                         | ({32{sel_mod_errors}} & {16'd0, snap_mod_errors})
                         | ({32{sel_params}}     & PARAMS_VALUE);

  // ==========================================================================
  // Response
  // ==========================================================================

  always @(posedge hclk) begin
    if (hrst) begin
      ahb_hresp     <= 1'b0;
      error_second  <= 1'b0;
      write_pending <= 1'b0;
      pending_aged  <= address_phase;
      pending       <= address_phase | pending_aged;
      ahb_hreadyout <= ~(address_phase | pending_aged);
    end else begin
      pending      <= 1'b0;
      pending_aged <= 1'b0;
      if (start) begin
        ahb_hreadyout <= legal;
        ahb_hresp     <= ~legal;
        error_second  <= ~legal;
        write_pending <= legal & access_write;
      end else if (error_second) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
        error_second  <= 1'b0;
        write_pending <= 1'b0;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
        write_pending <= 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (!hrst && start)
      ahb_hrdata <= read_value;
  end

endmodule
