// (64,57) SEC-DED encoder: Hamming code on positions 1 to 63, overall parity in bit 0.
module secded_encode (
  input  [56:0] data,
  output [63:0] codeword
);

  reg [63:0] word;
  integer position;
  integer index;
  integer check;

  always @* begin
    word = 64'd0;
    index = 0;

    // DATA BITS
    for (position = 1; position < 64; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[index];
        index = index + 1;
      end
    end

    // CHECK BITS
    for (check = 0; check < 6; check = check + 1) begin
      for (position = 3; position < 64; position = position + 1) begin
        if (((position >> check) & 1) == 1 && (position & (position - 1)) != 0)
          word[1 << check] = word[1 << check] ^ word[position];
      end
    end

    // OVERALL PARITY
    word[0] = ^word[63:1];
  end

  assign codeword = word;

endmodule
