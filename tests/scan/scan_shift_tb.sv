// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================
`timescale 1ns / 1ps

// The check gives the netlist's top and chain count as MDET_TOP and
// MDET_CHAINS; without them the bench takes mdet with four chains.
`ifndef MDET_TOP
`define MDET_TOP mdet
`endif
`ifndef MDET_CHAINS
`define MDET_CHAINS 4
`endif

module scan_shift_tb;

  localparam CHAINS = `MDET_CHAINS;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  wire          in_ready;
  wire  [159:0] out_data;
  wire          out_valid;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  `MDET_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (128'd0),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks
  // Both clocks run at 100 MHz in phase, as the tester drives them.
  initial begin
    clk  = 0;
    hclk = 0;
    forever begin
      #5;
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // Chain figures
  // Length and inversion of each chain come from the netlist trace.
  int    length [CHAINS];
  bit    invert [CHAINS];
  int    longest;
  int    cycles;
  int    checked[CHAINS];
  int    errors [CHAINS];
  int    seed;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("SCAN FAIL chain %0d has no length or inversion", k);
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      checked[k] = 0;
      errors[k]  = 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = 2 * longest + 16;
  end

  // Shift
  // Scan input n is driven after clock edge n - 1 and taken at edge n; after
  // edge n the output of a chain of length L shows input n - L + 1, inverted
  // once for every inverting stage.
  // The inputs of every cycle are kept as one word in a single queue.
  // Verilator 5.046 mixes up an unpacked array of queues whose size is not
  // a power of two, which failed correct chains at six chains.
  initial begin
    bit [CHAINS-1:0] sent [$];
    bit bits [CHAINS];
    bit expected;
    int dummy;
    int total;
    int unseen;

    dummy     = $urandom(seed);
    rst_n     = 1;
    hresetn   = 1;
    scan_en   = 1;
    test_mode = 1;
    scan_in   = '0;
    @(negedge clk);

    for (int n = 1; n <= cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bits[k]    = 1'($urandom);
        scan_in[k] = bits[k];
      end
      sent.push_back(scan_in);
      @(negedge clk);

      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          expected = sent[n - length[k]][k] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, n, scan_out[k], expected);
            errors[k]++;
          end
        end
      end
    end

    // Verdict
    total  = 0;
    unseen = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d inversion %0d checked %0d mismatches %0d",
               k, length[k], invert[k], checked[k], errors[k]);
      total += errors[k];
      if (checked[k] < length[k])
        unseen++;
    end
    if (total == 0 && unseen == 0)
      $display("SCAN PASS %0d shift cycles", cycles);
    else
      $display("SCAN FAIL %0d mismatches, %0d chains checked over too few cycles", total, unseen);
    $finish;
  end

endmodule
