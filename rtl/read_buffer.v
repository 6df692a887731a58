// Read buffer: 128 bursts in two beat banks of five single-port SRAMs, with a poison and zero flag per entry.
module read_buffer (
  input          clk,
  input          reset_n,
  input          scan_en,
  output         read_phase,

  // FILL
  input          fill_valid,
  input          fill_accept,
  input          fill_bank,
  input  [6:0]   fill_entry,
  input  [319:0] fill_data,

  // ENTRY FLAGS
  input          flag_write_valid,
  input  [6:0]   flag_write_entry,
  input          flag_write_poison,
  input          flag_write_zero,
  input  [6:0]   flag_entry,
  output         flag_poison,
  output         flag_zero,

  // DRAIN
  input          drain0_valid,
  input  [6:0]   drain0_entry,
  input          drain1_valid,
  input  [6:0]   drain1_entry,
  output [319:0] bank0_data,
  output [319:0] bank1_data
);

  // PHASE
  // In a cycle with phase high, bank 0 is loaded for the drain side and bank 1 for the fill side.
  reg phase;

  always @(posedge clk) begin
    if (!reset_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  assign read_phase = phase;

  // FILL ALIGNMENT
  wire fill_direct = fill_valid & (fill_bank == phase);
  wire fill_late = fill_valid & (fill_bank != phase);
  wire hold_gclk;
  reg         hold_valid;
  reg         hold_bank;
  reg [6:0]   hold_entry;
  reg [319:0] hold_data;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (fill_late),
    .scan_en   (scan_en),
    .gated_clk (hold_gclk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= fill_late & fill_accept;
  end

  always @(posedge hold_gclk) begin
    hold_bank <= fill_bank;
    hold_entry <= fill_entry;
    hold_data <= fill_data;
  end

  // A held beat owns its slot. A direct beat for the same bank in that cycle can only be a
  // beat 0 that follows an accepted beat 0, which is an error and is dropped.
  wire fill0 = (hold_valid & ~hold_bank) | (fill_direct & ~fill_bank & ~(hold_valid & ~hold_bank));
  wire fill1 = (hold_valid & hold_bank) | (fill_direct & fill_bank & ~(hold_valid & hold_bank));
  wire [6:0]   fill0_entry = (hold_valid & ~hold_bank) ? hold_entry : fill_entry;
  wire [6:0]   fill1_entry = (hold_valid & hold_bank) ? hold_entry : fill_entry;
  wire [319:0] fill0_data = (hold_valid & ~hold_bank) ? hold_data : fill_data;
  wire [319:0] fill1_data = (hold_valid & hold_bank) ? hold_data : fill_data;

  // BANK PORTS
  wire         bank0_access = phase ? drain0_valid : fill0;
  wire         bank0_write = ~phase;
  wire [6:0]   bank0_address = phase ? drain0_entry : fill0_entry;
  wire [319:0] bank0_write_data = fill0_data;
  wire         bank1_access = phase ? fill1 : drain1_valid;
  wire         bank1_write = phase;
  wire [6:0]   bank1_address = phase ? fill1_entry : drain1_entry;
  wire [319:0] bank1_write_data = fill1_data;

  // BANK 0
  sram_sp_128x64 u_bank0_lane0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank0_access),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data[63:0]),
    .read_data  (bank0_data[63:0])
  );

  sram_sp_128x64 u_bank0_lane1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank0_access),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data[127:64]),
    .read_data  (bank0_data[127:64])
  );

  sram_sp_128x64 u_bank0_lane2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank0_access),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data[191:128]),
    .read_data  (bank0_data[191:128])
  );

  sram_sp_128x64 u_bank0_lane3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank0_access),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data[255:192]),
    .read_data  (bank0_data[255:192])
  );

  sram_sp_128x64 u_bank0_lane4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank0_access),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data[319:256]),
    .read_data  (bank0_data[319:256])
  );

  // BANK 1
  sram_sp_128x64 u_bank1_lane0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank1_access),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data[63:0]),
    .read_data  (bank1_data[63:0])
  );

  sram_sp_128x64 u_bank1_lane1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank1_access),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data[127:64]),
    .read_data  (bank1_data[127:64])
  );

  sram_sp_128x64 u_bank1_lane2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank1_access),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data[191:128]),
    .read_data  (bank1_data[191:128])
  );

  sram_sp_128x64 u_bank1_lane3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank1_access),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data[255:192]),
    .read_data  (bank1_data[255:192])
  );

  sram_sp_128x64 u_bank1_lane4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (bank1_access),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data[319:256]),
    .read_data  (bank1_data[319:256])
  );

  // ENTRY FLAGS
  reg [127:0] poison_flags;
  reg [127:0] zero_flags;

  always @(posedge clk) begin
    if (flag_write_valid) begin
      poison_flags[flag_write_entry] <= flag_write_poison;
      zero_flags[flag_write_entry] <= flag_write_zero;
    end
  end

  assign flag_poison = poison_flags[flag_entry];
  assign flag_zero = zero_flags[flag_entry];

endmodule
