// ============================================================================
// mdet_ahb_tb.sv : register block and clock-crossing exchange testbench
// ============================================================================
`timescale 1ns/1ps

module mdet_ahb_tb;

  localparam real CLK_HALF  = 0.50863;    // 983.04 MHz
  localparam real HCLK_HALF = 1.25;       // 400 MHz

  localparam LANES = 3;

  localparam [31:0] ID_VALUE     = 32'h4D444554;
  localparam [31:0] PARAMS_VALUE = 32'h00000083;
  localparam [12:0] CFG_RESET = 13'h1F08;

  localparam OKAY  = 0;
  localparam ERROR = 1;

  // ==========================================================================
  // Device
  // ==========================================================================

  reg         clk       = 1'b0;
  reg         hclk      = 1'b0;
  reg         rst_n     = 1'b0;
  reg         hresetn   = 1'b0;
  reg         test_mode = 1'b0;
  wire        rst;
  wire        hrst;

  reg         hsel   = 1'b0;
  reg  [11:0] haddr  = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize  = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  reg         batch_event     = 1'b0;
  reg         mod_error_event = 1'b0;
  reg         vector_event    = 1'b0;
  reg         framing_error   = 1'b0;
  wire [7:0]  cfg_scale;
  wire [4:0]  cfg_clip;

  mdet_rst_sync core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  mdet_rst_sync fabric_reset (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (hrst)
  );

  mdet_ahb #(
    .LANES (LANES)
  ) dut (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hreadyout),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp),
    .ahb_hrdata      (hrdata),
    .clk             (clk),
    .rst             (rst),
    .batch_event     (batch_event),
    .mod_error_event (mod_error_event),
    .vector_event    (vector_event),
    .framing_error   (framing_error),
    .cfg_scale       (cfg_scale),
    .cfg_clip        (cfg_clip)
  );

  always #(CLK_HALF)  clk  = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  int errors = 0;

  `define CHECK(condition, message) \
    begin \
      if (!(condition)) begin \
        $error("%0t: %s", $realtime, message); \
        errors++; \
      end \
    end

  // watchdog
  initial begin
    #3ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

  // ==========================================================================
  // Core events
  // ==========================================================================

  int  event_percent = 0;
  int  vectors_total = 0;

  always @(negedge clk) begin
    vector_event    <= $urandom_range(0, 99) < event_percent;
    batch_event     <= $urandom_range(0, 99) < event_percent;
    mod_error_event <= $urandom_range(0, 199) < event_percent;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Every value that LLR_CFG has held, so that a torn copy in the core shows
  bit          cfg_seen [bit [12:0]];
  realtime     last_core_reset = -1000.0;
  realtime     last_fabric_reset = -1000.0;

  initial
    cfg_seen[CFG_RESET] = 1'b1;

  always @(posedge hclk)
    cfg_seen[dut.llr_cfg] = 1'b1;

  bit started = 1'b0;

  always @(posedge clk) begin
    if (started && !cfg_seen.exists({cfg_clip, cfg_scale}))
      `CHECK(0, $sformatf("core configuration %h was never in LLR_CFG", {cfg_clip, cfg_scale}))
  end

  realtime last_core_release = -1000.0;

  always @(negedge rst_n)
    last_core_reset = $realtime;

  always @(posedge rst_n)
    last_core_release = $realtime;

  always @(negedge hresetn)
    last_fabric_reset = $realtime;

  // core reset: configuration at its reset value, then the written one again
  // within 60 cycles
  int clk_since_reset = 0;
  bit waiting_cfg     = 1'b0;
  int worst_recovery  = 0;
  bit rst_before      = 1'b0;

  always @(posedge clk) begin
    if (!started) begin
      rst_before = rst;
    end else if (rst) begin
      if (rst_before)
        `CHECK({cfg_clip, cfg_scale} == CFG_RESET, "core configuration in reset")
      clk_since_reset = 0;
      waiting_cfg     = dut.llr_cfg != CFG_RESET;
    end else if (waiting_cfg) begin
      clk_since_reset++;
      if ({cfg_clip, cfg_scale} == dut.llr_cfg) begin
        waiting_cfg = 1'b0;
        if (clk_since_reset > worst_recovery)
          worst_recovery = clk_since_reset;
      end
      if (clk_since_reset > 60 && hresetn && $realtime - last_fabric_reset > 100.0)
        `CHECK(0, "core configuration not restored 60 cycles after a core reset")
    end
    rst_before = rst;
  end

  // counter history, for the snapshot age
  typedef struct {
    realtime time_ns;
    int      vectors;
    int      batches;
  } history_t;

  history_t history [$];

  always @(posedge clk) begin
    history.push_back('{$realtime, int'(dut.vectors), int'(dut.batches)});
    while (history.size() > 400)
      void'(history.pop_front());
  end

  // a snapshot must equal the counter at some time in the last 24 fabric
  // cycles before the read's address phase
  function automatic bit recent_value(realtime address_time, int value, bit batches);
    for (int k = history.size() - 1; k >= 0; k--) begin
      if (history[k].time_ns <= address_time + 0.01) begin
        if ((batches ? history[k].batches : history[k].vectors) == value)
          return 1'b1;
        if (history[k].time_ns < address_time - 24 * 2 * HCLK_HALF)
          return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // AHB master
  // ==========================================================================

  int      last_waits;
  int      last_response;
  realtime last_address_time;
  logic [12:0] address_core_cfg;
  logic [12:0] address_llr_cfg;

  // single transfer, IDLE around it, starting at the next falling edge
  task automatic access(input bit write, input [11:0] address, input [2:0] size,
                        input [31:0] data, output [31:0] read_data);
    @(negedge hclk);
    access_now(write, address, size, data, read_data);
  endtask

  // single transfer from the current falling edge
  task automatic access_now(input bit write, input [11:0] address, input [2:0] size,
                            input [31:0] data, output [31:0] read_data);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    last_address_time = $realtime;
    address_core_cfg  = {cfg_clip, cfg_scale};
    address_llr_cfg   = dut.llr_cfg;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'($urandom);
    hwdata = data;
    last_waits = 0;
    @(posedge hclk);
    while (!hreadyout && !hresp) begin
      last_waits++;
      @(posedge hclk);
    end
    if (hresp) begin
      `CHECK(!hreadyout, "ERROR without its first cycle")
      @(posedge hclk);
      `CHECK(hreadyout && hresp, "ERROR second cycle")
      last_response = ERROR;
    end else begin
      last_response = OKAY;
    end
    read_data = hrdata;
    @(negedge hclk);
    hwdata = 32'($urandom);
  endtask

  // two-cycle ERROR, no data
  task automatic expect_error(input bit write, input [11:0] address, input [2:0] size, input string what);
    logic [31:0] value;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    while (!hreadyout)
      @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hFFFF_FFFF;
    @(posedge hclk);
    `CHECK(!hreadyout && hresp, {what, ": first ERROR cycle"})
    @(posedge hclk);
    `CHECK(hreadyout && hresp, {what, ": second ERROR cycle"})
    @(posedge hclk);
    `CHECK(hreadyout && !hresp, {what, ": after ERROR"})
  endtask

  task automatic read_ok(input [11:0] address, output [31:0] value);
    access(1'b0, address, 3'd2, 32'd0, value);
    `CHECK(last_response == OKAY && last_waits == 0, $sformatf("read of %h: response %0d waits %0d", address, last_response, last_waits))
  endtask

  task automatic write_ok(input [11:0] address, input [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, 3'd2, value, unused);
    `CHECK(last_response == OKAY && last_waits == 0, $sformatf("write of %h: response %0d waits %0d", address, last_response, last_waits))
  endtask

  // CFG_SYNCED may only read 1 while the core uses LLR_CFG, except in a core
  // reset and the 60 cycles after it, when the core takes the value again
  task automatic read_status(output bit synced, output bit framing);
    logic [31:0] value;
    read_ok(12'h008, value);
    synced  = value[1];
    framing = value[0];
    `CHECK(value[31:2] == 0, "STATUS unwritten bits")
    if (synced && rst_n && last_core_reset < last_core_release &&
        last_address_time - last_core_release > 64 * 2 * CLK_HALF)
      `CHECK(address_core_cfg == address_llr_cfg, "CFG_SYNCED with a different core configuration")
  endtask

  task automatic wait_synced(input string what);
    bit synced;
    bit framing;
    int tries;
    tries = 0;
    do begin
      read_status(synced, framing);
      tries++;
    end while (!synced && tries < 40);
    `CHECK(synced, {what, ": CFG_SYNCED never rose"})
  endtask

  task automatic check_counter(input [11:0] address, input bit batches, input string what);
    logic [31:0] value;
    read_ok(address, value);
    `CHECK(recent_value(last_address_time, int'(value), batches), $sformatf("%s snapshot %0d is no recent count", what, value))
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  bit          synced;
  bit          framing;
  logic [12:0] written;
  int          tail_waits;

  initial begin
    // both resets at their minimum length: 10 ns of rst_n, 4 fabric cycles
    #20;
    fork
      core_reset_pulse(10);
      fabric_reset_pulse(4);
    join
    started = 1'b1;
    repeat (3) @(posedge hclk);

    // ------------------------------------------------------------------------
    // Registers after reset
    // ------------------------------------------------------------------------

    read_ok(12'h000, value);
    `CHECK(value == ID_VALUE, "ID")
    read_ok(12'h004, value);
    `CHECK(value == {19'd0, CFG_RESET}, "LLR_CFG reset value")
    read_ok(12'h00C, value);
    `CHECK(value == 0, "VECTORS reset value")
    read_ok(12'h010, value);
    `CHECK(value == 0, "BATCHES reset value")
    read_ok(12'h014, value);
    `CHECK(value == 0, "MOD_ERRORS reset value")
    read_ok(12'h018, value);
    `CHECK(value == PARAMS_VALUE, $sformatf("PARAMS %h", value))
    wait_synced("after both resets");

    // ------------------------------------------------------------------------
    // LLR_CFG and CFG_SYNCED
    // ------------------------------------------------------------------------

    write_ok(12'h004, 32'hFFFF_F3A5);
    read_ok(12'h004, value);
    `CHECK(value == 32'h0000_13A5, "LLR_CFG keeps bits 12:0 only")
    wait_synced("after a write");
    `CHECK(cfg_scale == 8'hA5 && cfg_clip == 5'h13, "core configuration after CFG_SYNCED")

    // write followed at once by reads of LLR_CFG and STATUS
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h004;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    hwdata = 32'h0000_0B15;
    hwrite = 1'b0;
    @(posedge hclk);
    `CHECK(hreadyout && !hresp, "pipelined write")
    @(negedge hclk);
    haddr = 12'h008;
    @(posedge hclk);
    `CHECK(hreadyout && !hresp && hrdata == 32'h0000_0B15, "read right after a write")
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    `CHECK(hreadyout && !hresp && hrdata[1] == 1'b0, "CFG_SYNCED right after a write")
    wait_synced("after a pipelined write");

    // write followed at once by a read of STATUS
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h004;
    hwrite = 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    hwdata = 32'h0000_0B15;
    haddr  = 12'h008;
    hwrite = 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    `CHECK(hreadyout && !hresp && hrdata[1] == 1'b0, "CFG_SYNCED in the cycle after a write")
    wait_synced("after a write and STATUS read");

    // ------------------------------------------------------------------------
    // ERROR responses, which change nothing
    // ------------------------------------------------------------------------

    expect_error(1'b1, 12'h000, 3'd2, "write of ID");
    expect_error(1'b1, 12'h008, 3'd2, "write of STATUS");
    expect_error(1'b1, 12'h00C, 3'd2, "write of VECTORS");
    expect_error(1'b1, 12'h010, 3'd2, "write of BATCHES");
    expect_error(1'b1, 12'h014, 3'd2, "write of MOD_ERRORS");
    expect_error(1'b1, 12'h018, 3'd2, "write of PARAMS");
    expect_error(1'b0, 12'h01C, 3'd2, "read of 0x01C");
    expect_error(1'b1, 12'h01C, 3'd2, "write of 0x01C");
    expect_error(1'b0, 12'h006, 3'd2, "read of 0x006");
    expect_error(1'b0, 12'h804, 3'd2, "read of 0x804");
    expect_error(1'b0, 12'hFFC, 3'd2, "read of 0xFFC");
    expect_error(1'b1, 12'h004, 3'd0, "byte write of LLR_CFG");
    expect_error(1'b1, 12'h004, 3'd1, "halfword write of LLR_CFG");
    expect_error(1'b1, 12'h004, 3'd3, "doubleword write of LLR_CFG");
    expect_error(1'b0, 12'h000, 3'd1, "halfword read of ID");
    read_ok(12'h004, value);
    `CHECK(value == 32'h0000_0B15, "LLR_CFG after refused writes")
    read_ok(12'h000, value);
    `CHECK(value == ID_VALUE, "ID after refused writes")

    // IDLE and BUSY transfers and a deselected slave do nothing
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b01;
    haddr  = 12'h018;
    hwrite = 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    @(negedge hclk);
    htrans = 2'b00;
    repeat (2) begin
      @(posedge hclk);
      `CHECK(hreadyout && !hresp, "IDLE, BUSY or unselected transfer answered")
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    framing_error = 1'b1;
    event_percent = 30;
    repeat (300) @(posedge clk);
    for (int k = 0; k < 30; k++) begin
      check_counter(12'h00C, 1'b0, "VECTORS");
      check_counter(12'h010, 1'b1, "BATCHES");
    end
    event_percent = 0;
    repeat (80) @(posedge hclk);
    read_ok(12'h00C, value);
    `CHECK(value == dut.vectors, "VECTORS when quiet")
    read_ok(12'h010, value);
    `CHECK(value == dut.batches, "BATCHES when quiet")
    read_ok(12'h014, value);
    `CHECK(value == {16'd0, dut.mod_errors}, "MOD_ERRORS when quiet")
    read_status(synced, framing);
    `CHECK(framing, "FRAMING")
    framing_error = 1'b0;

    // MOD_ERRORS wraps at 16 bits
    @(negedge clk);
    force mod_error_event = 1'b1;
    repeat (65536 - int'(dut.mod_errors) + 3) @(negedge clk);
    release mod_error_event;
    mod_error_event = 1'b0;
    repeat (80) @(posedge hclk);
    read_ok(12'h014, value);
    `CHECK(value == 32'd3, $sformatf("MOD_ERRORS wrap: %0d", value))

    // ------------------------------------------------------------------------
    // Address phases in the fabric reset tail
    // ------------------------------------------------------------------------

    // The address phase is driven in the same falling edge as hresetn rises,
    // so offset 0 is sampled in the first cycle after the rise
    for (int offset = 0; offset < 4; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        write_ok(12'h004, 32'h0000_0777);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) begin
          @(negedge hclk);
          `CHECK(hreadyout || !hrst, "hreadyout in reset")
        end
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (offset) begin
          `CHECK(hreadyout, "hreadyout in reset tail")
          @(negedge hclk);
        end
        case (kind)
          0: begin
            access_now(1'b0, 12'h004, 3'd2, 32'd0, value);
            `CHECK(last_response == OKAY && value == {19'd0, CFG_RESET}, $sformatf("tail read %0d: %h", offset, value))
          end
          1: begin
            access_now(1'b0, 12'h00C, 3'd2, 32'd0, value);
            `CHECK(last_response == OKAY && value == 32'd0, $sformatf("VECTORS in the reset tail: %0d", value))
          end
          2: begin
            access_now(1'b1, 12'h004, 3'd2, 32'h0000_0ABC, value);
            `CHECK(last_response == OKAY, "tail write")
            tail_waits = last_waits;
            read_ok(12'h004, value);
            last_waits = tail_waits;
            `CHECK(value == 32'h0000_0ABC, "tail write took effect")
          end
          default: begin
            access_now(1'b1, 12'h000, 3'd2, 32'h0000_0ABC, value);
            `CHECK(last_response == ERROR, "tail write of ID")
          end
        endcase
        if (offset < 2)
          `CHECK(last_waits > 0, $sformatf("no wait state for an address phase %0d cycles after reset", offset))
        else
          `CHECK(last_waits == 0, $sformatf("wait state %0d cycles after reset", offset))
      end
    end
    // An address phase presented while hresetn is low is held for at most
    // two cycles and then dropped, so hreadyout does not stay low in reset
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h004;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0555;
    `CHECK(!hreadyout, "address phase in reset not held")
    repeat (3) @(negedge hclk);
    `CHECK(hreadyout, "address phase in reset kept hreadyout low")
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    read_ok(12'h004, value);
    `CHECK(value == {19'd0, CFG_RESET}, "address phase in reset took effect")
    wait_synced("after fabric resets");

    // ------------------------------------------------------------------------
    // Core reset in every cycle of the exchange
    // ------------------------------------------------------------------------

    event_percent = 20;
    for (int offset = 0; offset < 30; offset++) begin
      written = 13'($urandom);
      write_ok(12'h004, {19'd0, written});
      wait_synced("before a core reset");
      @(posedge dut.acknowledge);
      repeat (offset) @(posedge clk);
      fork
        core_reset_pulse(10);
        repeat (8) begin
          read_status(synced, framing);
          `CHECK(synced, "a core reset cleared CFG_SYNCED")
        end
      join
      `CHECK({cfg_clip, cfg_scale} == written, $sformatf("core reset at offset %0d: configuration", offset))
      for (int k = 0; k < 3; k++)
        check_counter(12'h00C, 1'b0, "VECTORS after a core reset");
      wait_synced("after a core reset");
    end

    // ------------------------------------------------------------------------
    // Fabric reset in every cycle of the exchange
    // ------------------------------------------------------------------------

    for (int offset = 0; offset < 12; offset++) begin
      written = 13'($urandom) | 13'h0100;
      write_ok(12'h004, {19'd0, written});
      wait_synced("before a fabric reset");
      @(posedge dut.request_q);
      repeat (offset) @(posedge hclk);
      fabric_reset_pulse(4);
      repeat (3) @(posedge hclk);
      read_ok(12'h004, value);
      `CHECK(value == {19'd0, CFG_RESET}, "LLR_CFG after a fabric reset")
      read_status(synced, framing);
      repeat (30) @(posedge hclk);
      `CHECK({cfg_clip, cfg_scale} == CFG_RESET, $sformatf("fabric reset at offset %0d: core configuration", offset))
      check_counter(12'h00C, 1'b0, "VECTORS after a fabric reset");
      wait_synced("after a fabric reset");
    end

    // ------------------------------------------------------------------------
    // Both resets, overlapping at random
    // ------------------------------------------------------------------------

    for (int round = 0; round < 40; round++) begin
      written = 13'($urandom);
      write_ok(12'h004, {19'd0, written});
      fork
        begin
          repeat ($urandom_range(0, 12)) @(posedge clk);
          core_reset_pulse($urandom_range(10, 14));
        end
        begin
          repeat ($urandom_range(0, 6)) @(posedge hclk);
          fabric_reset_pulse($urandom_range(4, 6));
        end
      join
      repeat (3) @(posedge hclk);
      read_ok(12'h004, value);
      `CHECK(value == {19'd0, CFG_RESET}, "LLR_CFG after both resets")
      wait_synced("after both resets");
      `CHECK({cfg_clip, cfg_scale} == CFG_RESET, "core configuration after both resets")
      check_counter(12'h00C, 1'b0, "VECTORS after both resets");
    end

    event_percent = 0;
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("ahb: longest configuration recovery after a core reset %0d cycles", worst_recovery);
    $display("BENCH PASS");
    $finish;
  end

endmodule
