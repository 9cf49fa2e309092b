// ============================================================================
// enum_residual_check.sv : a parent's residual is never read as it is written
// ============================================================================
// Bound to every mdet_enum. A pop of a parent set (a survivor below level 0,
// whose residual the first stage takes) must never fall in a cycle in which
// a residual of the same set is written. Each entry's residual register is
// written through its own clock gate, and an inverted clock at that gate
// writes the register half a cycle early (mutant 9 of the mdet3 mutant
// record); the property says that no schedule can read the early value.
// The set is compared, not the entry: it is the stronger statement, and it
// is what the lane's bank rotation gives. Reads and writes are counted, and
// the report line gives the counts, so that a bench that never exercises
// either is seen. Under FORMAL the same property is an assertion.
module enum_residual_check (
  input       clk,
  input       rst,
  input       pop_valid,
  input [1:0] pop_set,
  input [2:0] pop_level,
  input [3:0] load_set,
  input [1:0] residual_valid
);

  // a write to set s goes through half a (load_set[1:0]) or half b
  // (load_set[3:2]), each with its own valid bit
  wire popped_set_written = (residual_valid[0] && load_set[1:0] == pop_set)
                          | (residual_valid[1] && load_set[3:2] == pop_set);

`ifdef FORMAL
  always @(posedge clk)
    if (!rst)
      residual_read_in_write: assert (!(pop_valid && pop_level != 3'd0 && popped_set_written));
`else
  longint reads      = 0;
  longint writes     = 0;
  longint violations = 0;

  always @(posedge clk) begin
    if (!rst) begin
      writes += residual_valid[0] + residual_valid[1];
      if (pop_valid && pop_level != 3'd0) begin
        reads++;
        if (popped_set_written) begin
          violations++;
          if (violations <= 5)
            $display("RESIDUAL CHECK FAIL %m: set %0d popped at level %0d in a cycle that writes its residual (load sets %0d/%0d, valid %b) at %0t",
                     pop_set, pop_level, load_set[1:0], load_set[3:2], residual_valid, $time);
        end
      end
    end
  end

  // IDLE: no violation, but no read or no write to judge (a run without
  // traffic); a bench that must exercise the property asks for PASS.
  final
    $display("RESIDUAL CHECK %s %m: %0d reads, %0d residual writes, %0d reads in a write cycle",
             violations != 0 ? "FAIL" : reads > 0 && writes > 0 ? "PASS" : "IDLE", reads, writes, violations);
`endif

endmodule

bind mdet_enum enum_residual_check u_residual_check (
  .clk            (clk),
  .rst            (rst),
  .pop_valid      (pop_valid),
  .pop_set        (pop_set),
  .pop_level      (pop_level),
  .load_set       (load_set),
  .residual_valid (residual_valid)
);
