// ============================================================================
// lane_vector_check.sv : a slot's vector is never read while written
// ============================================================================
// Bound to every mdet_lane. A slot's vector register (y, batch slot and
// entry number) is loaded through its own clock gate, and no reader may
// sample it in the load cycle: the root issue (top y and entry 0's e2), the
// turn start of a new root (batch slot, entry number) and the level-7
// record reads (y below the top). The column address path takes load_bslot
// itself in a load cycle. Under FORMAL the property is an assertion.
module lane_vector_check (
  input       clk,
  input       rst,
  input [1:0] slot_free,
  input [1:0] load,
  input [1:0] issue,
  input [1:0] root_start,
  input [1:0] root_read
);

  wire [1:0] read = issue | root_start | root_read;

`ifdef FORMAL
  always @(posedge clk)
    if (!rst)
      vector_read_in_write: assert ((read & load) == 2'b00);
`else
  // the loop below is a scope of its own, so %m is taken here
  string  path       = $sformatf("%m");
  longint reads      = 0;
  longint writes     = 0;
  longint violations = 0;
  longint next_reads = 0;
  longint busy_loads = 0;
  reg [1:0] load_before = 2'b00;

  always @(posedge clk) begin
    if (rst) begin
      load_before <= 2'b00;
    end else begin
      load_before <= load;
      for (int s = 0; s < 2; s++) begin
        writes += load[s];
        reads  += read[s];
        if (read[s] && load_before[s])
          next_reads++;

        // the lane proof assumes that a load goes to a free slot only
        if (load[s] && !slot_free[s]) begin
          busy_loads++;
          if (busy_loads <= 5)
            $display("VECTOR CHECK FAIL %s: slot %0d loaded while not free at %0t", path, s, $time);
        end

        if (read[s] && load[s]) begin
          violations++;
          if (violations <= 5)
            $display("VECTOR CHECK FAIL %s: slot %0d vector read in its load cycle (issue %b, root start %b, level-7 read %b) at %0t",
                     path, s, issue[s], root_start[s], root_read[s], $time);
        end
      end
    end
  end

  final
    $display("VECTOR CHECK %s %m: %0d reads, %0d vector writes, %0d reads in a write cycle (%0d in the next cycle, %0d loads into a busy slot)",
             violations != 0 || busy_loads != 0 ? "FAIL" : reads > 0 && writes > 0 ? "PASS" : "IDLE",
             reads, writes, violations, next_reads, busy_loads);
`endif

endmodule

bind mdet_lane lane_vector_check u_vector_check (
  .clk        (clk),
  .rst        (rst),
  .slot_free  (slot_free),
  .load       ({g_slot[1].u_vector_icg.enable, g_slot[0].u_vector_icg.enable}),
  .issue      (root_issue),
  .root_start ({g_slot[1].boundary & g_slot[1].root_issued, g_slot[0].boundary & g_slot[0].root_issued}),
  .root_read  ({g_record[1].u_resid.read_live_q & g_record[1].u_resid.read_root_q,
                g_record[0].u_resid.read_live_q & g_record[0].u_resid.read_root_q})
);
