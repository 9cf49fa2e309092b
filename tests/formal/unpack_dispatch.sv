// ============================================================================
// unpack_dispatch.sv : formal harness for the unpacker's vector dispatch
// ============================================================================
module unpack_dispatch_formal #(
  parameter LANES = 3
) (
  input                 clk,
  input                 rst,
  input  [127:0]        in_data,
  input                 in_valid,
  input  [2*LANES-1:0]  slot_free,
  input  [LANES-1:0]    done_valid,
  input  [LANES-1:0]    done_bslot,
  input                 alloc_ready,
  input  [2:0]          alloc_seq
);

  // reset in the first cycle, every input free after it
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (rst);

  wire [LANES-1:0] load_valid;
  wire             load_side;

  mdet_unpack #(
    .LANES    (LANES),
    .SEQ_BITS (3)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (),
    .turn_phase      (),
    .turn_side       (),
    .load_valid      (load_valid),
    .load_side       (load_side),
    .load_y          (),
    .load_bslot      (),
    .load_seq        (),
    .slot_free       (slot_free),
    .done_valid      (done_valid),
    .done_bslot      (done_bslot),
    .rf_write        (),
    .rf_bslot        (),
    .rf_beat         (),
    .rf_fields       (),
    .rf_mod_write    (),
    .rf_mod_bslot    (),
    .rf_mod          (),
    .alloc_ready     (alloc_ready),
    .alloc_seq       (alloc_seq),
    .alloc_valid     (),
    .alloc_tag       (),
    .batch_event     (),
    .mod_error_event (),
    .framing_error   ()
  );

  // A slot is loaded only if it read free in the cycle before, out of
  // reset, and was not loaded then. The lane proof assumes a load into a
  // slot that reads free, which this and the lane's own lemma give.
  wire [2*LANES-1:0] load;

  genvar gl;

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_load
      assign load[2*gl]   = load_valid[gl] && !load_side;
      assign load[2*gl+1] = load_valid[gl] && load_side;
    end
  endgenerate

  reg [2*LANES-1:0] free_before;
  reg [2*LANES-1:0] load_before;
  reg               rst_before;

  always @(posedge clk) begin
    free_before <= slot_free;
    load_before <= load;
    rst_before  <= rst;
  end

  always @(posedge clk)
    if (started && !rst)
      load_into_free_slot: assert ((load & ~(free_before & ~load_before & {2*LANES{!rst_before}})) == 0);

endmodule
