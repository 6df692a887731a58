// CRC-8 (polynomial 0x07) over 64 bits of one lane, bit 0 first, from a given start value.
module link_crc (
  input  [7:0]  crc_in,
  input  [63:0] data,
  output [7:0]  crc_out
);

  reg [7:0] crc;
  reg       feedback;
  integer   index;

  always @* begin
    crc = crc_in;
    for (index = 0; index < 64; index = index + 1) begin
      feedback = crc[7] ^ data[index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
  end

  assign crc_out = crc;

endmodule
