// ============================================================================
// lane_column_check.sv : a slot's R column is never read while written
// ============================================================================
// Bound to every mdet_lane. A slot's R column register (column l and the
// diagonal above it) is loaded through its own clock gate at the slot's
// turn start and at a root issue. Its readers are enumerator stage 1
// (column), stage 3 (diagonal) and the record path's products. Products of
// a level-0 turn are never used, and a root issue may overwrite the column
// then, so they are counted apart and not as reads. Under FORMAL the
// property is an assertion.
module lane_column_check (
  input       clk,
  input       rst,
  input [1:0] write,
  input       stage1_valid,
  input       stage1_root,
  input       stage1_side,
  input       stage3_valid,
  input       stage3_side,
  input [1:0] record_read,
  input [5:0] record_level
);

  wire [1:0] stage1_read = stage1_valid && !stage1_root ? (stage1_side ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] stage3_read = stage3_valid ? (stage3_side ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] above_zero  = {record_level[5:3] != 3'd0, record_level[2:0] != 3'd0};
  wire [1:0] read        = stage1_read | stage3_read | (record_read & above_zero);

`ifdef FORMAL
  always @(posedge clk)
    if (!rst)
      column_read_in_write: assert ((read & write) == 2'b00);
`else
  // the loop below is a scope of its own, so %m is taken here
  string  path       = $sformatf("%m");
  longint reads      = 0;
  longint writes     = 0;
  longint violations = 0;
  longint next_reads = 0;
  longint discarded  = 0;
  reg [1:0] write_before = 2'b00;

  always @(posedge clk) begin
    if (rst) begin
      write_before <= 2'b00;
    end else begin
      write_before <= write;
      for (int s = 0; s < 2; s++) begin
        writes += write[s];
        reads  += read[s];
        if (read[s] && write_before[s])
          next_reads++;
        if (record_read[s] && !above_zero[s] && write[s])
          discarded++;
        if (read[s] && write[s]) begin
          violations++;
          if (violations <= 5)
            $display("COLUMN CHECK FAIL %s: slot %0d R column read in its write cycle (stage 1 %b, stage 3 %b, record %b at level %0d) at %0t",
                     path, s, stage1_read[s], stage3_read[s], record_read[s], record_level[3*s +: 3], $time);
        end
      end
    end
  end

  final
    $display("COLUMN CHECK %s %m: %0d reads, %0d column writes, %0d reads in a write cycle (%0d in the next cycle, %0d discarded level-0 products)",
             violations != 0 ? "FAIL" : reads > 0 && writes > 0 ? "PASS" : "IDLE", reads, writes, violations, next_reads, discarded);
`endif

endmodule

bind mdet_lane lane_column_check u_column_check (
  .clk          (clk),
  .rst          (rst),
  .write        ({g_slot[1].u_r_icg.enable, g_slot[0].u_r_icg.enable}),
  .stage1_valid (u_enum.s1_valid),
  .stage1_root  (u_enum.s1_root),
  .stage1_side  (u_enum.s1_side),
  .stage3_valid (u_enum.s3_valid),
  .stage3_side  (u_enum.s3_side),
  .record_read  ({g_record[1].u_resid.read_live_q, g_record[0].u_resid.read_live_q}),
  .record_level ({g_record[1].u_resid.turn_level, g_record[0].u_resid.turn_level})
);
