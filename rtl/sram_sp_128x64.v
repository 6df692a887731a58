// Single-port 128x64 SRAM with its input registers placed beside the macro.
module sram_sp_128x64 (
  input         clk,
  input         scan_en,
  input         access,         // operate at the next edge
  input         write,
  input  [6:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  wire       gated_clk;
  reg        access_q;
  reg        write_q;
  reg [6:0]  address_q;
  reg [63:0] data_q;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge clk) begin
    access_q <= access;
  end

  always @(posedge gated_clk) begin
    write_q <= write;
    address_q <= address;
    data_q <= write_data;
  end

  // Chip enable is held off during scan shift
  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (access_q & ~scan_en),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
