// (64,57) SEC-DED decoder in two register stages.
module secded_decode (
  input         clk,
  input         reset_n,
  input         in_valid,
  input  [63:0] codeword,
  output        out_valid,
  output [56:0] data,
  output        corrected,
  output        uncorrectable
);

  // STAGE 1: SYNDROME
  reg [5:0]  syndrome;
  integer position;
  integer check;

  always @* begin
    syndrome = 6'd0;
    for (check = 0; check < 6; check = check + 1) begin
      for (position = 1; position < 64; position = position + 1) begin
        if (((position >> check) & 1) == 1)
          syndrome[check] = syndrome[check] ^ codeword[position];
      end
    end
  end

  reg        valid1;
  reg [63:0] word1;
  reg [5:0]  syndrome1;
  reg        parity1;

  always @(posedge clk) begin
    if (!reset_n)
      valid1 <= 1'b0;
    else
      valid1 <= in_valid;
  end

  always @(posedge clk) begin
    word1 <= codeword;
    syndrome1 <= syndrome;
    parity1 <= ^codeword;
  end

  // STAGE 2: CORRECTION
  reg [63:0] fixed_word;
  reg [56:0] fixed_data;
  integer index;

  always @* begin
    fixed_word = word1;
    if (parity1)
      fixed_word[syndrome1] = ~word1[syndrome1];
    fixed_data = 57'd0;
    index = 0;
    for (position = 1; position < 64; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        fixed_data[index] = fixed_word[position];
        index = index + 1;
      end
    end
  end

  reg        valid2;
  reg [56:0] data2;
  reg        corrected2;
  reg        uncorrectable2;

  always @(posedge clk) begin
    if (!reset_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always @(posedge clk) begin
    data2 <= fixed_data;
    corrected2 <= parity1;
    uncorrectable2 <= ~parity1 & (syndrome1 != 6'd0);
  end

  assign out_valid = valid2;
  assign data = data2;
  assign corrected = corrected2;
  assign uncorrectable = uncorrectable2;

endmodule
