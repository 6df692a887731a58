// Two-port 128x64 register file with its input registers placed beside the macro.
module sram_2p_128x64 (
  input         clk,
  input         scan_en,
  input         read,           // read at the next edge
  input  [6:0]  read_address,
  output [63:0] read_data,
  input         write,          // write at the next edge
  input  [6:0]  write_address,
  input  [63:0] write_data
);

  wire       gated_clk;
  reg        read_q;
  reg [6:0]  read_address_q;
  reg        write_q;
  reg [6:0]  write_address_q;
  reg [63:0] data_q;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge clk) begin
    read_q <= read;
    read_address_q <= read_address;
    write_q <= write;
  end

  always @(posedge gated_clk) begin
    write_address_q <= write_address;
    data_q <= write_data;
  end

  // Both enables are held off during scan shift
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_q & ~scan_en),
    .raddr_in  (read_address_q),
    .rdata_out (read_data),
    .wen_in    (write_q & ~scan_en),
    .waddr_in  (write_address_q),
    .wdata_in  (data_q),
    .wmask_in  ({64{1'b1}})
  );

endmodule
