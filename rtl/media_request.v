// Media request: requests in host command order, table reads at dispatch, write data drain and the output stage.
module media_request #(
  parameter READ_TAGS = 128
) (
  input          clk,
  input          reset_n,

  input          port_reset_n,
  input          scan_en,

  // MEDIA REQUEST
  output         media_req_valid,
  input          media_req_ready,
  output         media_req_write,
  output [6:0]   media_req_tag,
  output [39:0]  media_req_addr,
  output         media_req_poison,
  output         media_req_last,
  output [319:0] media_req_data,

  // ORDER
  input          order_read,
  input          order_write,
  input  [6:0]   write_entry,
  input          handoff_valid,
  input  [6:0]   handoff_tag,
  input          wait_pending,
  input  [39:0]  wait_address,
  output         bypass_ready,
  input          bypass_fire,
  input  [6:0]   bypass_tag,
  input          landed_valid,

  // READ TAG TABLE
  output         tag_dispatch_valid,
  output [6:0]   tag_dispatch_tag,
  input          tag_dispatch_grant,
  input          tag_result_valid,
  input  [6:0]   tag_result_tag,
  input  [39:0]  tag_result_address,
  input          tag_result_uncorrectable,
  output [6:0]   lookup_tag,
  input  [7:0]   lookup_read_id,

  // WRITE TABLE
  output         table_dispatch_valid,
  output [6:0]   table_dispatch_entry,
  input          table_result_valid,
  input  [6:0]   table_result_entry,
  input  [39:0]  table_result_address,
  input          table_result_poison,
  input          table_result_uncorrectable,

  // WRITE BUFFER
  input          write_phase,
  output         drain0_valid,
  output [6:0]   drain0_entry,
  output         drain1_valid,
  output [6:0]   drain1_entry,
  input  [319:0] bank0_data,
  input  [319:0] bank1_data,

  // STATE UPDATES
  output         outstanding_set,
  output [6:0]   outstanding_tag,
  output         sent_set,
  output [6:0]   sent_entry,

  // REQUESTS NOT SENT TO MEDIA
  output         inject_valid,
  output [6:0]   inject_tag,
  output [7:0]   inject_read_id,
  input          inject_accept,
  output         drop_valid,
  output [6:0]   drop_entry,
  input          drop_accept
);

  localparam ORDER_DEPTH = READ_TAGS + 16 + 128;  // every request the credits allow
  localparam HEADERS = 4;

  wire start;
  wire start_write;

  // ---------------------------------------------------------------------------
  // ORDER QUEUES
  // ---------------------------------------------------------------------------
  // The type queue holds one bit per request in command order. Read tags and write entries
  // wait in their own queues, both in command order, so a READ that waits for a tag keeps its
  // place. All three are shift queues with the head at position 0.

  // TYPE QUEUE
  reg  [ORDER_DEPTH-1:0] type_valid;
  reg  [ORDER_DEPTH-1:0] type_write;
  wire [ORDER_DEPTH:0]   type_shifted;
  wire                   type_push = order_read | order_write;
  wire                   type_pop = start | bypass_fire;

  assign type_shifted[ORDER_DEPTH] = 1'b0;

  genvar index;
  generate
    for (index = 0; index < ORDER_DEPTH; index = index + 1) begin : g_type
      wire below;
      wire write_here;
      wire next_write;

      if (index == 0) begin : g_first
        assign below = 1'b1;
      end else begin : g_rest
        assign below = type_shifted[index-1];
      end

      if (index == ORDER_DEPTH - 1) begin : g_last
        assign type_shifted[index] = type_pop ? 1'b0 : type_valid[index];
        assign next_write = type_write[index];
      end else begin : g_inner
        assign type_shifted[index] = type_pop ? type_valid[index+1] : type_valid[index];
        assign next_write = type_pop ? type_write[index+1] : type_write[index];
      end

      assign write_here = type_push & ~type_shifted[index] & below;

      always @(posedge clk) begin
        if (!reset_n)
          type_valid[index] <= 1'b0;
        else
          type_valid[index] <= type_shifted[index] | write_here;
      end

      always @(posedge clk) begin
        type_write[index] <= write_here ? order_write : next_write;
      end
    end
  endgenerate

  // READ TAG QUEUE
  reg  [READ_TAGS-1:0] read_valid;
  reg  [6:0]           read_tag [0:READ_TAGS-1];
  wire [READ_TAGS:0]   read_shifted;
  wire                 read_pop = start & ~start_write;

  assign read_shifted[READ_TAGS] = 1'b0;

  generate
    for (index = 0; index < READ_TAGS; index = index + 1) begin : g_read
      wire below;
      wire write_here;

      if (index == 0) begin : g_first
        assign below = 1'b1;
      end else begin : g_rest
        assign below = read_shifted[index-1];
      end

      if (index == READ_TAGS - 1) begin : g_last
        assign read_shifted[index] = read_pop ? 1'b0 : read_valid[index];
        always @(posedge clk) begin
          if (write_here)
            read_tag[index] <= handoff_tag;
        end
      end else begin : g_inner
        assign read_shifted[index] = read_pop ? read_valid[index+1] : read_valid[index];
        always @(posedge clk) begin
          if (write_here)
            read_tag[index] <= handoff_tag;
          else if (read_pop)
            read_tag[index] <= read_tag[index+1];
        end
      end

      assign write_here = handoff_valid & ~read_shifted[index] & below;

      always @(posedge clk) begin
        if (!reset_n)
          read_valid[index] <= 1'b0;
        else
          read_valid[index] <= read_shifted[index] | write_here;
      end
    end
  endgenerate

  // WRITE ENTRY QUEUE
  reg  [127:0] entry_valid;
  reg  [6:0]   entry_number [0:127];
  wire [128:0] entry_shifted;
  wire         entry_pop = start & start_write;

  assign entry_shifted[128] = 1'b0;

  generate
    for (index = 0; index < 128; index = index + 1) begin : g_entry
      wire below;
      wire write_here;

      if (index == 0) begin : g_first
        assign below = 1'b1;
      end else begin : g_rest
        assign below = entry_shifted[index-1];
      end

      if (index == 127) begin : g_last
        assign entry_shifted[index] = entry_pop ? 1'b0 : entry_valid[index];
        always @(posedge clk) begin
          if (write_here)
            entry_number[index] <= write_entry;
        end
      end else begin : g_inner
        assign entry_shifted[index] = entry_pop ? entry_valid[index+1] : entry_valid[index];
        always @(posedge clk) begin
          if (write_here)
            entry_number[index] <= write_entry;
          else if (entry_pop)
            entry_number[index] <= entry_number[index+1];
        end
      end

      assign write_here = order_write & ~entry_shifted[index] & below;

      always @(posedge clk) begin
        if (!reset_n)
          entry_valid[index] <= 1'b0;
        else
          entry_valid[index] <= entry_shifted[index] | write_here;
      end
    end
  endgenerate

  // LANDED WRITES
  // Write data lands in command order, so the landed writes are the oldest in the entry queue.
  reg [7:0] landed_count;

  always @(posedge clk) begin
    if (!reset_n)
      landed_count <= 8'd0;
    else
      landed_count <= landed_count + {7'd0, landed_valid} - {7'd0, entry_pop};
  end

  // ---------------------------------------------------------------------------
  // DISPATCH
  // ---------------------------------------------------------------------------
  reg        dispatch_valid;
  reg        dispatch_write;
  reg [6:0]  dispatch_number;
  reg [2:0]  headers_reserved;
  wire       header_pop;

  wire head_valid = type_valid[0];
  wire head_write = type_write[0];
  wire can_read = head_valid & ~head_write & read_valid[0];
  wire can_write = head_valid & head_write & entry_valid[0] & (landed_count != 8'd0);
  wire dispatch_moves = dispatch_valid & (dispatch_write | tag_dispatch_grant);
  wire dispatch_free = ~dispatch_valid | dispatch_moves;

  assign start = (can_read | can_write) & dispatch_free & (headers_reserved != HEADERS);
  assign start_write = head_write;

  always @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
      headers_reserved <= 3'd0;
    end else begin
      if (start)
        dispatch_valid <= 1'b1;
      else if (dispatch_moves)
        dispatch_valid <= 1'b0;
      headers_reserved <= headers_reserved + {2'd0, start} - {2'd0, header_pop};
    end
  end

  always @(posedge clk) begin
    if (start) begin
      dispatch_write <= head_write;
      dispatch_number <= head_write ? entry_number[0] : read_tag[0];
    end
  end

  assign tag_dispatch_valid = dispatch_valid & ~dispatch_write;
  assign tag_dispatch_tag = dispatch_number;
  assign table_dispatch_valid = dispatch_valid & dispatch_write;
  assign table_dispatch_entry = dispatch_number;

  // HEADER QUEUE
  // Results come back from both tables in dispatch order, at most one a cycle.
  reg  [49:0] header [0:HEADERS-1];
  reg  [1:0]  header_write;
  reg  [1:0]  header_read;
  reg  [2:0]  header_count;
  wire        header_push = tag_result_valid | table_result_valid;
  wire [49:0] header_in = table_result_valid
                          ? {1'b1, table_result_entry, table_result_address, table_result_poison, table_result_uncorrectable}
                          : {1'b0, tag_result_tag, tag_result_address, 1'b0, tag_result_uncorrectable};

  always @(posedge clk) begin
    if (!reset_n) begin
      header_write <= 2'd0;
      header_read <= 2'd0;
      header_count <= 3'd0;
    end else begin
      header_write <= header_write + {1'b0, header_push};
      header_read <= header_read + {1'b0, header_pop};
      header_count <= header_count + {2'd0, header_push} - {2'd0, header_pop};
    end
  end

  always @(posedge clk) begin
    if (header_push)
      header[header_write] <= header_in;
  end

  wire [49:0] head_header = header[header_read];
  wire        header_valid = header_count != 3'd0;
  wire        header_is_write = head_header[49];
  wire [6:0]  header_number = head_header[48:42];
  wire        header_bad = head_header[0];

  // ---------------------------------------------------------------------------
  // EMIT
  // ---------------------------------------------------------------------------
  // Stage 0 starts the bank 0 read of a write, stage 2 pushes a read or beat 0 into the output
  // slots and stage 3 pushes beat 1.
  reg  [3:1]  emit_valid;
  reg  [3:1]  emit_write;
  reg  [49:0] emit_header [1:3];
  reg         inject_pending;
  reg  [6:0]  inject_number;
  reg  [7:0]  inject_id;
  reg         drop_pending;
  reg  [6:0]  drop_number;
  wire [2:0]  slot_free;

  wire emit_clear = ~(emit_valid[1] & emit_write[1]);
  wire emit_read = header_valid & ~header_bad & ~header_is_write & emit_clear & (slot_free != 3'd0);
  wire emit_write_now = header_valid & ~header_bad & header_is_write & emit_clear & write_phase
                        & (slot_free >= 3'd2);
  wire emit_inject = header_valid & header_bad & ~header_is_write & ~inject_pending;
  wire emit_drop = header_valid & header_bad & header_is_write & ~drop_pending;
  wire emit_now = emit_read | emit_write_now;

  assign header_pop = emit_now | emit_inject | emit_drop;

  always @(posedge clk) begin
    if (!reset_n) begin
      emit_valid <= 3'd0;
      emit_write <= 3'd0;
    end else begin
      emit_valid <= {emit_valid[2:1], emit_now};
      emit_write <= {emit_write[2:1], emit_write_now};
    end
  end

  always @(posedge clk) begin
    emit_header[1] <= head_header;
    emit_header[2] <= emit_header[1];
    emit_header[3] <= emit_header[2];
  end

  assign drain0_valid = emit_write_now;
  assign drain0_entry = header_number;
  assign drain1_valid = emit_valid[1] & emit_write[1];
  assign drain1_entry = emit_header[1][48:42];

  // REQUESTS NOT SENT TO MEDIA
  assign lookup_tag = header_number;

  always @(posedge clk) begin
    if (!reset_n) begin
      inject_pending <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (emit_inject)
        inject_pending <= 1'b1;
      else if (inject_accept)
        inject_pending <= 1'b0;
      if (emit_drop)
        drop_pending <= 1'b1;
      else if (drop_accept)
        drop_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (emit_inject) begin
      inject_number <= header_number;
      inject_id <= lookup_read_id;
    end
    if (emit_drop)
      drop_number <= header_number;
  end

  assign inject_valid = inject_pending;
  assign inject_tag = inject_number;
  assign inject_read_id = inject_id;
  assign drop_valid = drop_pending;
  assign drop_entry = drop_number;

  // ---------------------------------------------------------------------------
  // OUTPUT SLOTS
  // ---------------------------------------------------------------------------
  // Transfer layout: {write, tag, address, poison, last, data}. The item is all zero in a cycle
  // without a push, because the empty output stage loads it on every edge and the header queue
  // holds no reset.
  localparam SLOTS = 4;

  wire         push_read = emit_valid[2] & ~emit_write[2];
  wire         push_beat0 = emit_valid[2] & emit_write[2];
  wire         push_beat1 = emit_valid[3] & emit_write[3];
  wire         push = push_read | push_beat0 | push_beat1;
  wire [49:0]  push_header = push_beat1 ? emit_header[3] : (emit_valid[2] ? emit_header[2] : 50'd0);
  wire [319:0] push_data = push_beat1 ? bank1_data : (push_beat0 ? bank0_data : 320'd0);
  wire [369:0] push_item = {push_header[49], push_header[48:42], push_header[41:2], push_header[1],
                            push_beat1 | push_read, push_data};

  reg  [2:0] slot_write;
  reg  [2:0] slot_read;        // advanced only on the output clock
  wire [2:0] occupied = slot_write - slot_read;
  wire [2:0] reserved = {2'd0, emit_valid[1] & ~emit_write[1]} + {1'b0, emit_valid[1] & emit_write[1], 1'b0}
                        + {2'd0, emit_valid[2] & ~emit_write[2]} + {1'b0, emit_valid[2] & emit_write[2], 1'b0}
                        + {2'd0, emit_valid[3] & emit_write[3]};

  assign slot_free = 3'd4 - occupied - reserved;

  always @(posedge clk) begin
    if (!reset_n)
      slot_write <= 3'd0;
    else
      slot_write <= slot_write + {2'd0, push};
  end

  wire [369:0] slot_item [0:SLOTS-1];

  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
      wire        slot_gclk;
      reg [369:0] item;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (push & (slot_write[1:0] == index)),
        .scan_en   (scan_en),
        .gated_clk (slot_gclk)
      );

      always @(posedge slot_gclk) begin
        item <= push_item;
      end

      assign slot_item[index] = item;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // OUTPUT STAGE
  // ---------------------------------------------------------------------------
  // The output register runs on a clock gated by media_req_ready, so it moves exactly when a
  // transfer is taken (or when it holds nothing) and the ready input drives no logic of its own.
  // An empty stage with an empty slot queue takes a pushed transfer in the same cycle.
  reg          out_valid;
  reg  [369:0] out_item;
  wire         out_gclk;
  wire         slot_waiting = slot_write != slot_read;
  wire         out_load = slot_waiting | push;
  wire [369:0] bypass_item = {1'b0, bypass_tag, wait_address, 1'b0, 1'b1, 320'd0};
  wire [369:0] next_item = bypass_fire ? bypass_item : (slot_waiting ? slot_item[slot_read[1:0]] : push_item);

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (media_req_ready | ~out_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (out_gclk)
  );

  always @(posedge out_gclk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      slot_read <= 3'd0;
    end else begin
      out_valid <= out_load | bypass_fire;
      slot_read <= slot_read + {2'd0, out_load};
    end
  end

  always @(posedge out_gclk) begin
    out_item <= next_item;
  end

  // TRANSFERS TAKEN
  // A read tag is outstanding, and a write entry sent, from the cycle media takes the transfer.
  // The output clock moves with a valid item exactly then, so a toggle on it marks each transfer
  // taken, and the item is copied on the same edge. The state is set one edge later, and the
  // response checks read the taken transfer directly in that cycle.
  reg       taken_toggle;
  reg       taken_write;
  reg       taken_last;
  reg [6:0] taken_tag;
  reg       seen_toggle;

  always @(posedge out_gclk) begin
    if (!reset_n)
      taken_toggle <= 1'b0;
    else
      taken_toggle <= taken_toggle ^ out_valid;
  end

  always @(posedge out_gclk) begin
    taken_write <= out_item[369];
    taken_last <= out_item[320];
    taken_tag <= out_item[368:362];
  end

  always @(posedge clk) begin
    if (!reset_n)
      seen_toggle <= 1'b0;
    else
      seen_toggle <= taken_toggle;
  end

  wire taken = taken_toggle ^ seen_toggle;

  assign outstanding_set = taken & ~taken_write;
  assign outstanding_tag = taken_tag;
  assign sent_set = taken & taken_write & taken_last;
  assign sent_entry = taken_tag;

  assign media_req_valid = out_valid & port_reset_n;
  assign media_req_write = out_item[369];
  assign media_req_tag = out_item[368:362];
  assign media_req_addr = out_item[361:322];
  assign media_req_poison = out_item[321];
  assign media_req_last = out_item[320];
  assign media_req_data = out_item[319:0];

  // DISPATCH BYPASS
  // A READ that waited for a tag goes straight to the output stage with the tag released by a
  // response, when nothing ahead of it is in flight. This gives tag reuse every M+1 cycles.
  wire idle = ~dispatch_valid & (headers_reserved == 3'd0) & (emit_valid == 3'd0) & ~slot_waiting & ~out_valid;

  assign bypass_ready = head_valid & ~head_write & ~read_valid[0] & ~handoff_valid & wait_pending & idle;

endmodule
