// Read return: bank capture, beat select, CRC-8 generation and the PHY read data outputs.
module read_return (
  input          clk,
  input          reset_n,

  input          port_reset_n,
  input          scan_en,
  input  [319:0] bank0_data,
  input  [319:0] bank1_data,
  input          capture0,
  input          capture1,
  input          beat0_load,
  input          beat1_load,
  input          burst_poison,
  input          burst_zero,
  output         phy_rddata_valid,
  output [319:0] phy_rddata,
  output [39:0]  phy_rdcrc,
  output         phy_rddata_poison
);

  // BANK CAPTURE
  // Each capture register holds its beat until the next read of its bank, which covers the
  // extra cycle of a burst that met the drain phase early.
  wire        capture0_gclk;
  wire        capture1_gclk;
  reg [319:0] beat0_data;
  reg [319:0] beat1_data;

  clock_gate u_capture0_gate (
    .clk       (clk),
    .enable    (capture0),
    .scan_en   (scan_en),
    .gated_clk (capture0_gclk)
  );

  clock_gate u_capture1_gate (
    .clk       (clk),
    .enable    (capture1),
    .scan_en   (scan_en),
    .gated_clk (capture1_gclk)
  );

  always @(posedge capture0_gclk) begin
    beat0_data <= bank0_data;
  end

  always @(posedge capture1_gclk) begin
    beat1_data <= bank1_data;
  end

  // BEAT SELECT
  wire         output_valid = beat0_load | beat1_load;
  wire [319:0] beat_data = beat1_load ? beat1_data : beat0_data;
  wire [319:0] out_data = (output_valid & ~burst_zero) ? beat_data : 320'd0;

  // CRC GENERATION
  wire [39:0] partial_crc;
  wire [39:0] final_crc;
  reg  [39:0] beat0_crc;

  genvar lane;
  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
      link_crc u_partial (
        .crc_in  (8'd0),
        .data    (beat0_data[64*lane+63:64*lane]),
        .crc_out (partial_crc[8*lane+7:8*lane])
      );
      link_crc u_final (
        .crc_in  (beat0_crc[8*lane+7:8*lane]),
        .data    (beat1_data[64*lane+63:64*lane]),
        .crc_out (final_crc[8*lane+7:8*lane])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (beat0_load)
      beat0_crc <= partial_crc;
  end

  // OUTPUT REGISTERS
  wire        output_gclk;
  reg         rddata_valid;
  reg [319:0] rddata;
  reg [39:0]  rdcrc;
  reg         rddata_poison;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_valid | rddata_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (output_gclk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      rddata_valid <= 1'b0;
      rdcrc <= 40'd0;
      rddata_poison <= 1'b0;
    end else begin
      rddata_valid <= output_valid;
      rdcrc <= (beat1_load & ~burst_zero) ? final_crc : 40'd0;
      rddata_poison <= output_valid & burst_poison;
    end
  end

  // The data register is cleared in reset because the pins must read zero while idle
  always @(posedge output_gclk) begin
    if (!reset_n)
      rddata <= 320'd0;
    else
      rddata <= out_data;
  end

  assign phy_rddata_valid = rddata_valid & port_reset_n;
  assign phy_rddata = rddata;
  assign phy_rdcrc = rdcrc;
  assign phy_rddata_poison = rddata_poison;

endmodule
