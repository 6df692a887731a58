// Write receive: PHY write data input, burst pairing, data slots in command order and the CRC check.
module write_receive (
  input          clk,
  input          reset_n,
  input          link_up,

  // PHY WRITE DATA
  input          phy_wrdata_valid,
  input  [319:0] phy_wrdata,
  input  [39:0]  phy_wrcrc,

  // WRITES IN COMMAND ORDER
  input          write_accept,
  input          write_refuse,
  input  [6:0]   write_entry,

  // WRITE BUFFER FILL
  output         fill_valid,
  output         fill_bank,
  output [6:0]   fill_entry,
  output [319:0] fill_data,

  // LANDED WRITES
  output         landed_valid,
  output [6:0]   landed_entry,
  output         landed_poison,

  // EVENTS
  output         event_data,
  output         event_crc,
  output [6:0]   event_crc_entry,
  output [4:0]   event_crc_mask
);

  localparam SLOTS = 144;  // 128 writes and 16 refused ones waiting for data

  // INPUT REGISTERS
  reg         data_valid;
  reg [319:0] data;
  reg [39:0]  crc;

  always @(posedge clk) begin
    data_valid <= phy_wrdata_valid;
    data <= phy_wrdata;
    crc <= phy_wrcrc;
  end

  // DATA SLOTS
  // One slot per WRITE in command order, refused ones too, so that every burst lands on its
  // own command. A slot holds the accepted flag and the write entry.
  reg  [SLOTS-1:0] slot_valid;
  reg  [7:0]       slot_data [0:SLOTS-1];
  wire [SLOTS:0]   shifted_valid;
  wire             slot_push = write_accept | write_refuse;
  wire [7:0]       slot_in = {write_accept, write_entry};
  wire             slot_pop;

  assign shifted_valid[SLOTS] = 1'b0;

  genvar index;
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
      wire below;
      wire write_here = slot_push & ~shifted_valid[index] & below;

      if (index == 0) begin : g_first
        assign below = 1'b1;
      end else begin : g_rest
        assign below = shifted_valid[index-1];
      end

      assign shifted_valid[index] = slot_pop ? ((index == SLOTS - 1) ? 1'b0 : slot_valid[index+1]) : slot_valid[index];

      always @(posedge clk) begin
        if (!reset_n)
          slot_valid[index] <= 1'b0;
        else
          slot_valid[index] <= shifted_valid[index] | write_here;
      end

      if (index == SLOTS - 1) begin : g_last
        always @(posedge clk) begin
          if (write_here)
            slot_data[index] <= slot_in;
        end
      end else begin : g_inner
        always @(posedge clk) begin
          if (write_here)
            slot_data[index] <= slot_in;
          else if (slot_pop)
            slot_data[index] <= slot_data[index+1];
        end
      end
    end
  endgenerate

  wire       head_valid = slot_valid[0];
  wire       head_accepted = slot_data[0][7];
  wire [6:0] head_entry = slot_data[0][6:0];

  // PAIRING
  // A valid cycle is beat 0 unless the cycle before it was a beat 0.
  wire active = data_valid & link_up;
  reg  after_beat0;
  reg  burst_slot;
  reg  burst_accepted;
  reg  [6:0] burst_entry;

  wire beat0 = active & ~after_beat0;
  wire beat1 = active & after_beat0;
  wire lone = after_beat0 & ~active;

  always @(posedge clk) begin
    if (!reset_n)
      after_beat0 <= 1'b0;
    else
      after_beat0 <= beat0;
  end

  always @(posedge clk) begin
    if (beat0) begin
      burst_slot <= head_valid;
      burst_accepted <= head_accepted;
      burst_entry <= head_entry;
    end
  end

  assign slot_pop = beat1 & burst_slot;

  // Beat 0 is written before its pairing is known. A lone beat 0 leaves its entry waiting for
  // data, and the next burst overwrites it.
  assign fill_valid = (beat0 & head_valid & head_accepted) | (beat1 & burst_slot & burst_accepted);
  assign fill_bank = beat1;
  assign fill_entry = beat1 ? burst_entry : head_entry;
  assign fill_data = data;

  // CRC CHECK
  wire [39:0] beat0_crc;
  wire [39:0] burst_crc;
  reg  [39:0] partial_crc;
  reg  [39:0] difference;
  reg         checking;
  reg  [6:0]  check_entry;
  wire [4:0]  mismatch;

  genvar lane;
  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
      link_crc u_partial (
        .crc_in  (8'd0),
        .data    (data[64*lane+63:64*lane]),
        .crc_out (beat0_crc[8*lane+7:8*lane])
      );
      link_crc u_final (
        .crc_in  (partial_crc[8*lane+7:8*lane]),
        .data    (data[64*lane+63:64*lane]),
        .crc_out (burst_crc[8*lane+7:8*lane])
      );
      assign mismatch[lane] = difference[8*lane+7:8*lane] != 8'd0;
    end
  endgenerate

  always @(posedge clk) begin
    if (beat0)
      partial_crc <= beat0_crc;
  end

  // The compare takes a cycle of its own after the CRC trees
  always @(posedge clk) begin
    if (!reset_n)
      checking <= 1'b0;
    else
      checking <= beat1 & burst_slot & burst_accepted;
  end

  always @(posedge clk) begin
    difference <= burst_crc ^ crc;
    check_entry <= burst_entry;
  end

  // LANDING
  reg       land;
  reg [6:0] land_entry;
  reg [4:0] land_mask;
  reg       no_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      land <= 1'b0;
      no_slot <= 1'b0;
    end else begin
      land <= checking;
      no_slot <= (beat1 & ~burst_slot) | lone;
    end
  end

  always @(posedge clk) begin
    land_entry <= check_entry;
    land_mask <= mismatch;
  end

  assign landed_valid = land;
  assign landed_entry = land_entry;
  assign landed_poison = land_mask != 5'd0;

  assign event_data = no_slot;
  assign event_crc = land & (land_mask != 5'd0);
  assign event_crc_entry = land_entry;
  assign event_crc_mask = land_mask;

endmodule
