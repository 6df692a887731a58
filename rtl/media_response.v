// Media response: response input stage, read burst checks, read buffer fill and read-ready announcements.
module media_response (
  input          clk,
  input          reset_n,

  input          port_reset_n,
  input          scan_en,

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

  // SKID
  // Holds a beat 0 that finds the ring full. Ready has fallen by then and stays low while the
  // beat waits, so no other beat arrives and one entry is enough. The held beat is known to be
  // an expected beat 0, so only its tag, poison and data are kept, and the checks below read
  // the input register directly to keep the skid off the tag lookup path.
  wire         stall;
  wire         input_taken = rsp_valid & ready_seen;
  reg          skid_valid;
  reg  [6:0]   skid_tag;
  reg          skid_poison;
  reg  [319:0] skid_data;
  wire         skid_gclk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (stall & ~skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_gclk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= stall;
  end

  always @(posedge skid_gclk) begin
    skid_tag <= rsp_tag;
    skid_poison <= rsp_poison;
    skid_data <= rsp_data;
  end

  wire [6:0]   head_tag = skid_valid ? skid_tag : rsp_tag;
  wire         head_poison = skid_valid ? skid_poison : rsp_poison;
  wire [319:0] head_data = skid_valid ? skid_data : rsp_data;

  // RING SPACE
  reg  [7:0] tail;
  wire [7:0] used = tail - head_pointer;
  wire       ring_full = used[7];
  wire       last_free = used == 8'd127;

  // CLASSIFY
  reg       expect_beat1;
  reg [6:0] expect_tag;
  reg [6:0] pending_entry;

  wire read_beat = input_taken & ~rsp_write;
  wire input_candidate0 = read_beat & ~expect_beat1 & ~rsp_last;
  wire candidate0 = skid_valid | input_candidate0;
  wire wanted0 = skid_valid | (input_candidate0 & tag_outstanding);
  wire accept0 = wanted0 & ~ring_full;
  wire accept1 = read_beat & expect_beat1 & rsp_last & (rsp_tag == expect_tag);

  assign stall = wanted0 & ring_full;

  assign response_tag = rsp_tag;
  assign event_response = read_beat & ~wanted0 & ~accept1;
  assign event_response_tag = rsp_tag;
  assign completion_valid = input_taken & rsp_write;
  assign completion_entry = rsp_tag;

  // INJECTED COMPLETION
  // Taken only with no burst half received, so that completions stay in ring order.
  wire inject_take = inject_valid & ~candidate0 & ~expect_beat1 & ~ring_full;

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
      expect_tag <= head_tag;
      pending_entry <= tail[6:0];
    end
  end

  assign release_valid = allocate;
  assign release_tag = accept0 ? head_tag : inject_tag;

  // READY
  // Ready is registered, so one more transfer can arrive after it falls. It stays high while an
  // entry is left after this cycle's allocation, because two transfers in a row hold at most one
  // accepted beat 0, and while a beat 1 is awaited, which needs no entry. A beat 0 that arrives
  // after the fall waits in the skid.
  wire full_next = ring_full | (last_free & allocate);
  wire expect_next = accept0 | (expect_beat1 & ~accept1);

  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready <= ~stall & (~full_next | expect_next);
      ready_seen <= ready_out;
    end
  end

  // FILL
  // Beats are written before the checks finish. A beat that is then dropped lands in a free
  // entry, or in the pending entry's bank 1 where the real beat 1 overwrites it. With the ring
  // full the tail entry is the head entry, so only a beat for the pending entry is written.
  wire to_pending = rsp_last & expect_beat1;

  assign fill_valid = (skid_valid | read_beat) & (to_pending | ~ring_full);
  assign fill_accept = accept0 | accept1;
  assign fill_bank = rsp_last & ~skid_valid;
  assign fill_entry = to_pending ? pending_entry : tail[6:0];
  assign fill_data = head_data;

  // TABLE CHECK
  wire check_now = candidate0 & ~ring_full;

  assign check_claim = check_now | inject_take;
  assign check_read = check_now;
  assign check_tag = candidate0 ? head_tag : inject_tag;
  assign check_valid = allocate;
  assign check_payload = inject_take ? {1'b1, 1'b1, tail[6:0], inject_read_id}
                                     : {1'b0, head_poison, tail[6:0], 8'd0};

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
