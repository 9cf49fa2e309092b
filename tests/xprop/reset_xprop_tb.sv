// ============================================================================
// reset_xprop_tb.sv : control outputs known after reset from all-X
// ============================================================================
`timescale 1ns / 1ps

// With the level's define MDET3 the bench takes mdet3 and its six scan
// chains, else mdet with four.
`ifdef MDET3
`define MDET_TOP    mdet3
`define MDET_CHAINS 6
`else
`define MDET_TOP    mdet
`define MDET_CHAINS 4
`endif

module reset_xprop_tb;

  localparam real CLK_PERIOD  = 1.01725;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  RESET_EDGES = 4;
  localparam int  SYNC_EDGES  = 2;
  localparam int  WATCH       = 256;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [127:0] in_data;
  logic         in_valid;
  logic         out_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         scan_en;
  logic         test_mode;
  logic [`MDET_CHAINS-1:0] scan_in;

  wire          in_ready;
  wire  [159:0] out_data;
  wire          out_valid;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [`MDET_CHAINS-1:0] scan_out;

  `MDET_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The fabric clock starts after a chosen offset, so that runs can place
  // the reset edges differently against the two clocks.
  real hclk_offset;

  initial begin
    if (!$value$plusargs("hclk_offset=%f", hclk_offset))
      hclk_offset = 0.0;
    clk  = 0;
    hclk = 0;
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
      end
    join
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Valid and select inputs are low from the start. Data inputs, and
  // out_ready, which an idle sink may leave undriven, stay unknown all through.
  initial begin
    rst_n      = 0;
    hresetn    = 0;
    scan_en    = 0;
    test_mode  = 0;
    in_valid   = 0;
    out_ready  = 'x;
    ahb_hsel   = 0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_hready = 1;
    in_data    = 'x;
    ahb_haddr  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
    ahb_hwdata = 'x;
    scan_in    = 'x;
  end

  // Reset lengths
  // rst_n stays low for 4 clk and 4 hclk cycles, hresetn for 4 hclk cycles
  // (interface specification, sections 10.1 and 10.2), counted from time 0.
  int clk_edges_low;
  int hclk_edges_low;

  initial begin
    clk_edges_low = 0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        clk_edges_low++;
    end
  end

  initial begin
    hclk_edges_low = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn)
        hclk_edges_low++;
    end
  end

  initial begin
    wait (hclk_edges_low >= RESET_EDGES);
    #0.1;
    hresetn = 1;
  end

  initial begin
    wait (clk_edges_low >= RESET_EDGES && hclk_edges_low >= RESET_EDGES);
    #0.1;
    rst_n = 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each output is judged before every rising edge of its clock, from the
  // first cycle in which its side is out of reset.
  int unknown_core;
  int unknown_fabric;
  int core_done;
  int fabric_done;
  int unknown_cycles [string];

  task automatic report_unknown(string name, logic value, int cycle, ref int count);
    if ($isunknown(value)) begin
      if (count < 10)
        $display("%s is %b in cycle %0d after reset, at %0.3f ns", name, value, cycle, $realtime);
      count++;
      if (unknown_cycles.exists(name))
        unknown_cycles[name]++;
      else
        unknown_cycles[name] = 1;
    end
  endtask

  initial begin
    unknown_core = 0;
    core_done    = 0;
    wait (rst_n);
    repeat (SYNC_EDGES) @(posedge clk);
    for (int cycle = 1; cycle <= WATCH; cycle++) begin
      @(negedge clk);
      report_unknown("in_ready",    in_ready,    cycle, unknown_core);
      report_unknown("out_valid",   out_valid,   cycle, unknown_core);
    end
    core_done = 1;
  end

  initial begin
    unknown_fabric = 0;
    fabric_done    = 0;
    wait (hresetn);
    repeat (SYNC_EDGES) @(posedge hclk);
    for (int cycle = 1; cycle <= WATCH * CLK_PERIOD / HCLK_PERIOD; cycle++) begin
      @(negedge hclk);
      report_unknown("ahb_hreadyout", ahb_hreadyout, cycle, unknown_fabric);
      report_unknown("ahb_hresp",     ahb_hresp,     cycle, unknown_fabric);
    end
    fabric_done = 1;
  end

  // Verdict
  initial begin
    fork
      wait (core_done && fabric_done);
      #2000;
    join_any
    foreach (unknown_cycles[name])
      $display("UNKNOWN %s in %0d cycles", name, unknown_cycles[name]);
    if (!core_done || !fabric_done)
      $display("XPROP FAIL the watch did not end: core %0d, fabric %0d", core_done, fabric_done);
    else if (unknown_core + unknown_fabric > 0)
      $display("XPROP FAIL %0d unknown control outputs after reset (core %0d, fabric %0d)",
               unknown_core + unknown_fabric, unknown_core, unknown_fabric);
    else
      $display("XPROP PASS in_ready %b out_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
               in_ready, out_valid, ahb_hreadyout, ahb_hresp, scan_out);
    $finish;
  end

endmodule
