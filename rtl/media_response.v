// Media response: response input stage, read burst checks, read buffer fill and read-ready announcements.
module media_response (
  input          clk,
  input          reset_n,

  input          port_reset_n,

  // MEDIA RESPONSE
  input          media_rsp_valid,
  output         media_rsp_ready,
  input          media_rsp_write,
  input  [6:0]   media_rsp_tag,
  input          media_rsp_last,
  input          media_rsp_poison,
  input  [319:0] media_rsp_data,

  // TAG STATE
  output [6:0]   response_tag,
  input          tag_outstanding,
  output         release_valid,
  output [6:0]   release_tag,

  // TABLE CHECK
  output         check_claim,
  output         check_read,
  output [6:0]   check_tag,
  output         check_valid,
  output [16:0]  check_payload,
  input          result_valid,
  input  [16:0]  result_payload,
  input          result_poison,

  // READ BUFFER
  output         fill_valid,
  output         fill_accept,
  output         fill_bank,
  output [6:0]   fill_entry,
  output [319:0] fill_data,
  output         flag_write_valid,
  output [6:0]   flag_write_entry,
  output         flag_write_poison,
  output         flag_write_zero,
  input  [7:0]   head_pointer,

  // ANNOUNCEMENT
  output         announce_valid,
  output         announce_poison,
  output [7:0]   announce_read_id,

  // POISONED COMPLETION OF A READ NOT SENT TO MEDIA
  input          inject_valid,
  input  [6:0]   inject_tag,
  input  [7:0]   inject_read_id,
  output         inject_accept,

  // WRITE COMPLETIONS
  output         completion_valid,
  output [6:0]   completion_entry,

  // EVENTS
  output         event_response,
  output [6:0]   event_response_tag
);

  // INPUT REGISTERS
  reg         rsp_valid;
  reg         rsp_write;
  reg [6:0]   rsp_tag;
  reg         rsp_last;
  reg         rsp_poison;
  reg [319:0] rsp_data;
  reg         ready;
  reg         ready_seen;

  wire ready_out = ready & port_reset_n;

  always @(posedge clk) begin
    rsp_valid <= media_rsp_valid;
    rsp_write <= media_rsp_write;
    rsp_tag <= media_rsp_tag;
    rsp_last <= media_rsp_last;
    rsp_poison <= media_rsp_poison;
    rsp_data <= media_rsp_data;
  end

  assign media_rsp_ready = ready_out;

  // CLASSIFY
  reg       expect_beat1;
  reg [6:0] expect_tag;
  reg [6:0] pending_entry;
  reg [7:0] tail;

  wire taken = rsp_valid & ready_seen;
  wire read_beat = taken & ~rsp_write;
  wire candidate0 = read_beat & ~expect_beat1 & ~rsp_last;
  wire accept0 = candidate0 & tag_outstanding;
  wire accept1 = read_beat & expect_beat1 & rsp_last & (rsp_tag == expect_tag);

  assign response_tag = rsp_tag;
  assign event_response = read_beat & ~accept0 & ~accept1;
  assign event_response_tag = rsp_tag;
  assign completion_valid = taken & rsp_write;
  assign completion_entry = rsp_tag;

  // RING SPACE
  // Ready is registered, so it leaves room for the beats already on their way.
  wire [7:0] used = tail - head_pointer;
  wire       room = used <= 8'd124;
  wire       inject_room = used <= 8'd123;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready <= room;
      ready_seen <= ready_out;
    end
  end

  // INJECTED COMPLETION
  // Taken only with no burst half received, so that completions stay in ring order.
  wire inject_take = inject_valid & ~candidate0 & ~expect_beat1 & inject_room;

  assign inject_accept = inject_take;

  // ALLOCATION
  wire allocate = accept0 | inject_take;

  always @(posedge clk) begin
    if (!reset_n) begin
      tail <= 8'd0;
      expect_beat1 <= 1'b0;
    end else begin
      tail <= tail + {7'd0, allocate};
      if (accept0)
        expect_beat1 <= 1'b1;
      else if (accept1)
        expect_beat1 <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept0) begin
      expect_tag <= rsp_tag;
      pending_entry <= tail[6:0];
    end
  end

  assign release_valid = allocate;
  assign release_tag = accept0 ? rsp_tag : inject_tag;

  // FILL
  // Beats are written before the checks finish. A beat that is then dropped lands in a free
  // entry, or in the pending entry's bank 1 where the real beat 1 overwrites it.
  assign fill_valid = read_beat;
  assign fill_accept = accept0 | accept1;
  assign fill_bank = rsp_last;
  assign fill_entry = (rsp_last & expect_beat1) ? pending_entry : tail[6:0];
  assign fill_data = rsp_data;

  // TABLE CHECK
  assign check_claim = candidate0 | inject_take;
  assign check_read = candidate0;
  assign check_tag = candidate0 ? rsp_tag : inject_tag;
  assign check_valid = allocate;
  assign check_payload = inject_take ? {1'b1, 1'b1, tail[6:0], inject_read_id}
                                     : {1'b0, rsp_poison, tail[6:0], 8'd0};

  // BEAT 1 POISON IN ARRIVAL ORDER
  reg [3:0] beat1_poison;
  reg [1:0] beat1_write;
  reg [1:0] beat1_read;
  reg [2:0] beat1_count;
  wire      beat1_pop;

  always @(posedge clk) begin
    if (!reset_n) begin
      beat1_write <= 2'd0;
      beat1_read <= 2'd0;
      beat1_count <= 3'd0;
    end else begin
      beat1_write <= beat1_write + {1'b0, accept1};
      beat1_read <= beat1_read + {1'b0, beat1_pop};
      beat1_count <= beat1_count + {2'd0, accept1} - {2'd0, beat1_pop};
    end
  end

  always @(posedge clk) begin
    if (accept1)
      beat1_poison[beat1_write] <= rsp_poison;
  end

  // COMPLETION
  reg        hold_valid;
  reg [16:0] hold_payload;
  reg        hold_poison;

  wire hold_inject = hold_payload[16];
  wire complete = hold_valid & (hold_inject | (beat1_count != 3'd0));

  assign beat1_pop = complete & ~hold_inject;

  always @(posedge clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else if (result_valid)
      hold_valid <= 1'b1;
    else if (complete)
      hold_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (result_valid) begin
      hold_payload <= result_payload;
      hold_poison <= result_poison;
    end
  end

  wire final_poison = hold_payload[15] | (~hold_inject & (hold_poison | beat1_poison[beat1_read]));

  reg       announce;
  reg       announce_bad;
  reg [7:0] announce_id;

  always @(posedge clk) begin
    if (!reset_n)
      announce <= 1'b0;
    else
      announce <= complete;
  end

  always @(posedge clk) begin
    announce_bad <= final_poison;
    announce_id <= hold_payload[7:0];
  end

  assign announce_valid = announce;
  assign announce_poison = announce_bad;
  assign announce_read_id = announce_id;

  assign flag_write_valid = complete;
  assign flag_write_entry = hold_payload[14:8];
  assign flag_write_poison = final_poison;
  assign flag_write_zero = hold_inject;

endmodule
