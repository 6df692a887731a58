// Fence tracker: write epochs between FLUSHes and in-order fence completion.
module fence_tracker (
  input        clk,
  input        reset_n,
  input        write_accept,
  input        flush_accept,
  output [3:0] open_epoch,
  input        retire_valid,
  input  [3:0] retire_epoch,
  input        retire_failed,
  output       fence_done,
  output       fence_failed,
  input        fence_shown,         // a fence result was on phy_resp in the previous cycle
  output [3:0] fences_outstanding
);

  // EPOCH STATE
  // Eight fences and the open epoch are live at most, so 16 epoch numbers never alias.
  reg [3:0]  current;
  reg [3:0]  outstanding;
  reg [7:0]  write_count [0:15];
  reg [15:0] failed;

  wire [3:0] oldest = current - outstanding;
  wire       complete = (outstanding != 4'd0) & (write_count[oldest] == 8'd0);

  integer epoch;

  always @(posedge clk) begin
    if (!reset_n) begin
      current <= 4'd0;
      outstanding <= 4'd0;
      failed <= 16'd0;
      for (epoch = 0; epoch < 16; epoch = epoch + 1)
        write_count[epoch] <= 8'd0;
    end else begin
      current <= current + {3'd0, flush_accept};
      outstanding <= outstanding + {3'd0, flush_accept} - {3'd0, complete};

      for (epoch = 0; epoch < 16; epoch = epoch + 1) begin
        write_count[epoch] <= write_count[epoch]
                              + {7'd0, write_accept & (current == epoch[3:0])}
                              - {7'd0, retire_valid & (retire_epoch == epoch[3:0])};
        if (complete && oldest == epoch[3:0])
          failed[epoch] <= 1'b0;
        else if (retire_valid && retire_failed && retire_epoch == epoch[3:0])
          failed[epoch] <= 1'b1;
      end
    end
  end

  // COMPLETION
  reg done;
  reg done_failed;

  always @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      done_failed <= 1'b0;
    end else begin
      done <= complete & ~failed[oldest];
      done_failed <= complete & failed[oldest];
    end
  end

  // FENCES SHOWN
  // The register count takes a FLUSH from its decode and drops a fence once its result has been
  // on phy_resp, so both lag the pins alike. The completion count above runs two cycles ahead
  // of the result.
  reg [3:0] listed;

  always @(posedge clk) begin
    if (!reset_n)
      listed <= 4'd0;
    else
      listed <= listed + {3'd0, flush_accept} - {3'd0, fence_shown};
  end

  assign open_epoch = current;
  assign fence_done = done;
  assign fence_failed = done_failed;
  assign fences_outstanding = listed;

endmodule
