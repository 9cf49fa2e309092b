// ============================================================================
// resid_queue_check.sv : a pop queue entry is never read while written
// ============================================================================
// Bound to every mdet_resid. Entry c of the pop queue takes pop c at phase
// c of the slot's turn, valid or not, and the parent read of an active turn
// reads it at its step of the access schedule. Under FORMAL the property is
// an assertion.
module resid_queue_check (
  input        clk,
  input        rst,
  input [11:0] write,
  input        read_slot,
  input        turn_active,
  input [3:0]  read_index
);

  wire read  = read_slot && turn_active;
  wire clash = read && read_index < 4'd12 && write[read_index];

`ifdef FORMAL
  always @(posedge clk)
    if (!rst)
      queue_read_in_write: assert (!clash);
`else
  longint    reads        = 0;
  longint    writes       = 0;
  longint    violations   = 0;
  longint    next_reads   = 0;
  reg [11:0] write_before = 12'd0;

  always @(posedge clk) begin
    if (rst) begin
      write_before <= 12'd0;
    end else begin
      write_before <= write;
      writes += $countones(write);
      reads  += read;
      if (read && read_index < 4'd12 && write_before[read_index])
        next_reads++;
      if (clash) begin
        violations++;
        if (violations <= 5)
          $display("QUEUE CHECK FAIL %m: entry %0d read in its write cycle at %0t", read_index, $time);
      end
    end
  end

  final
    $display("QUEUE CHECK %s %m: %0d reads, %0d entry writes, %0d reads in a write cycle (%0d in the next cycle)",
             violations != 0 ? "FAIL" : reads > 0 && writes > 0 ? "PASS" : "IDLE", reads, writes, violations, next_reads);
`endif

endmodule

bind mdet_resid resid_queue_check u_queue_check (
  .clk         (clk),
  .rst         (rst),
  .write       ({g_queue[11].u_icg.enable, g_queue[10].u_icg.enable, g_queue[9].u_icg.enable, g_queue[8].u_icg.enable,
                 g_queue[7].u_icg.enable,  g_queue[6].u_icg.enable,  g_queue[5].u_icg.enable, g_queue[4].u_icg.enable,
                 g_queue[3].u_icg.enable,  g_queue[2].u_icg.enable,  g_queue[1].u_icg.enable, g_queue[0].u_icg.enable}),
  .read_slot   (read_slot),
  .turn_active (turn_active),
  .read_index  (read_index)
);
