// Two-flop synchronizer for a level.
module sync_cell (
  input  clk,
  input  data_in,
  output data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
