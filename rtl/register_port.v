// Register port: reg_clk handshake and its crossing into the clk domain.
module register_port (
  input         reg_clk,
  input         reg_reset_n,
  input         clk,
  input         reset_n,

  // REGISTER PORT
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output        reg_error,
  output [31:0] reg_rdata,
  output        reg_irq,

  // CLK DOMAIN ACCESS
  output        access_valid,
  output        access_write,
  output [11:0] access_address,
  output [31:0] access_wdata,
  input  [31:0] access_rdata,
  input         access_error,
  input         interrupt
);

  // ---------------------------------------------------------------------------
  // REG_CLK SIDE
  // ---------------------------------------------------------------------------

  // INPUT REGISTERS
  reg        req_in;
  reg        write_in;
  reg [11:0] address_in;
  reg [31:0] wdata_in;

  always @(posedge reg_clk) begin
    if (!reg_reset_n)
      req_in <= 1'b0;
    else
      req_in <= reg_req;
  end

  always @(posedge reg_clk) begin
    write_in <= reg_write;
    address_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // SYNCHRONIZERS INTO REG_CLK
  wire ack_seen;
  wire clk_up;
  wire irq_seen;
  reg  ack_level;
  reg  [31:0] result_rdata;
  reg         result_error;

  sync_cell u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  sync_cell u_clk_reset_sync (
    .clk      (reg_clk),
    .data_in  (reset_n),
    .data_out (clk_up)
  );

  sync_cell u_irq_sync (
    .clk      (reg_clk),
    .data_in  (interrupt),
    .data_out (irq_seen)
  );

  // HANDSHAKE
  // A new access starts only after the acknowledge has been low for four cycles. This keeps
  // a late acknowledge from an access abandoned by either reset from being taken for a new one.
  reg        req_level;
  reg        ack_out;
  reg        error_out;
  reg [31:0] rdata_out;
  reg [2:0]  quiet_count;
  reg        hold_write;
  reg [11:0] hold_address;
  reg [31:0] hold_wdata;
  reg        irq_out;

  wire quiet = quiet_count == 3'd4;
  wire start = req_in & ~req_level & ~ack_out & quiet & ~ack_seen;

  always @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      req_level <= 1'b0;
      ack_out <= 1'b0;
      error_out <= 1'b0;
      rdata_out <= 32'd0;
      quiet_count <= 3'd0;
      irq_out <= 1'b0;
    end else begin
      irq_out <= irq_seen;

      if (ack_seen || req_level || ack_out)
        quiet_count <= 3'd0;
      else if (!quiet)
        quiet_count <= quiet_count + 3'd1;

      if (start && !clk_up) begin
        ack_out <= 1'b1;
        error_out <= 1'b1;
        rdata_out <= 32'd0;
      end else if (start) begin
        req_level <= 1'b1;
      end else if (req_level && ack_seen) begin
        req_level <= 1'b0;
        ack_out <= 1'b1;
        error_out <= result_error;
        rdata_out <= result_rdata;
      end else if (req_level && !clk_up) begin
        req_level <= 1'b0;
        ack_out <= 1'b1;
        error_out <= 1'b1;
        rdata_out <= 32'd0;
      end else if (ack_out && !req_in) begin
        ack_out <= 1'b0;
        error_out <= 1'b0;
        rdata_out <= 32'd0;
      end
    end
  end

  // Fields stay stable while the request level is high
  always @(posedge reg_clk) begin
    if (start) begin
      hold_write <= write_in;
      hold_address <= address_in;
      hold_wdata <= wdata_in;
    end
  end

  assign reg_ack = ack_out & reg_reset_n;
  assign reg_error = error_out & reg_reset_n;
  assign reg_rdata = rdata_out & {32{reg_reset_n}};
  assign reg_irq = irq_out & reg_reset_n;

  // ---------------------------------------------------------------------------
  // CLK SIDE
  // ---------------------------------------------------------------------------
  wire req_seen;
  reg  busy;
  reg  result_pending;

  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (req_level),
    .data_out (req_seen)
  );

  assign access_valid = req_seen & ~busy;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_wdata = hold_wdata;

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      result_pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      result_pending <= access_valid;
      if (access_valid)
        busy <= 1'b1;
      else if (!req_seen && !result_pending)
        busy <= 1'b0;
      if (result_pending)
        ack_level <= 1'b1;
      else if (!req_seen)
        ack_level <= 1'b0;
    end
  end

  // Result held stable while the acknowledge level is high
  always @(posedge clk) begin
    if (result_pending) begin
      result_rdata <= access_rdata;
      result_error <= access_error;
    end
  end

endmodule
