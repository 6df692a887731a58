// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  clk,
  input  reset_in_n,
  input  scan_mode,
  output reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset directly in scan mode. The input clears
  // stage2 at once, so an OR in place of a mux gives the same output and
  // leaves no path from the raw reset that scan_mode low does not block.
  assign reset_out_n = stage2 | (scan_mode & reset_in_n);

endmodule
