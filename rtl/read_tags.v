// Read tags: free-tag allocator, wait queue, read IDs, outstanding flags and the read tag table.
module read_tags #(
  parameter READ_TAGS = 128
) (
  input         clk,
  input         reset_n,
  input         scan_en,

  // READ AT DECODE
  input         read_accept,
  input  [7:0]  read_id,
  input  [39:0] read_address,

  // WAIT QUEUE AND DISPATCH BYPASS
  output        wait_pending,
  output [39:0] wait_address,
  input         bypass_ready,
  output        bypass_fire,
  output [6:0]  bypass_tag,
  output        handoff_valid,
  output [6:0]  handoff_tag,

  // RESPONSE
  input  [6:0]  response_tag,
  output        response_outstanding,
  input         release_valid,
  input  [6:0]  release_tag,

  // TABLE PORT A: RESPONSE CHECK
  // The payload is {inject, poison, entry, read ID}. The read ID of a response is filled in here.
  input         check_claim,
  input         check_read,
  input  [6:0]  check_tag,
  input         check_valid,
  input  [16:0] check_payload,
  output        result_valid,
  output [16:0] result_payload,
  output        result_poison,

  // TABLE PORT B: DISPATCH
  input         dispatch_valid,
  input  [6:0]  dispatch_tag,
  output        dispatch_grant,
  output        dispatch_result_valid,
  output [6:0]  dispatch_result_tag,
  output [39:0] dispatch_result_address,
  output        dispatch_result_uncorrectable,

  // READ ID LOOKUP FOR DISPATCH
  input  [6:0]  lookup_tag,
  output [7:0]  lookup_read_id,

  input         outstanding_set,
  input  [6:0]  outstanding_tag,

  // REGISTERS
  input         inject_arm,
  input         inject_double,
  output        inject_done,
  output        event_table,
  output [6:0]  event_table_tag,
  output        event_corrected,
  output [7:0]  free_tags
);

  // WAIT QUEUE
  // READs that find no free tag, or find others already waiting, wait here in order.
  reg [47:0] wait_entry [0:15];
  reg [3:0]  wait_head;
  reg [3:0]  wait_tail;
  reg [4:0]  wait_count;

  wire        waiting = wait_count != 5'd0;
  wire [47:0] wait_first = wait_entry[wait_head];

  // TAG ALLOCATOR
  reg  [127:0] free;
  reg  [6:0]   next_tag;
  reg  [127:0] next_onehot;
  reg  [7:0]   free_count;
  wire         next_valid = next_onehot != 128'd0;

  wire [127:0] candidates = free & ~next_onehot;
  reg  [127:0] lowest;
  reg  [127:0] prefix;
  reg  [6:0]   lowest_index;
  integer shift;
  integer position;

  always @* begin
    prefix = candidates;
    for (shift = 1; shift < 128; shift = shift * 2)
      prefix = prefix | (prefix << shift);
    lowest = candidates & ~(prefix << 1);
    lowest_index = 7'd0;
    for (position = 0; position < 128; position = position + 1) begin
      if (lowest[position])
        lowest_index = lowest_index | position[6:0];
    end
  end

  // TAG DECISIONS
  // A released tag goes straight to the oldest waiting READ, else back to the pool. Decode
  // takes a pool tag only when nobody waits, so at most one table write happens in a cycle.
  wire take_at_decode = read_accept & ~waiting & next_valid;
  wire to_wait = read_accept & ~take_at_decode;
  wire assign_release = release_valid & waiting;
  wire assign_pool = ~release_valid & waiting & next_valid;
  wire assign_wait = assign_release | assign_pool;
  wire to_pool = release_valid & ~waiting;
  wire take_pool = take_at_decode | assign_pool;

  wire [6:0]  given_tag = assign_release ? release_tag : next_tag;
  wire        give = take_at_decode | assign_wait;
  wire [7:0]  given_id = assign_wait ? wait_first[47:40] : read_id;
  wire [39:0] given_address = assign_wait ? wait_first[39:0] : read_address;

  assign bypass_fire = assign_wait & bypass_ready;
  assign bypass_tag = given_tag;

  integer tag;

  always @(posedge clk) begin
    if (!reset_n) begin
      for (tag = 0; tag < 128; tag = tag + 1)
        free[tag] <= tag < READ_TAGS;
      next_tag <= 7'd0;
      next_onehot <= 128'd0;
      free_count <= READ_TAGS;
    end else begin
      free <= (free & ~(take_pool ? next_onehot : 128'd0)) | (to_pool ? (128'd1 << release_tag) : 128'd0);
      if (take_pool || !next_valid) begin
        next_tag <= lowest_index;
        next_onehot <= lowest;
      end
      free_count <= free_count - {7'd0, take_pool} + {7'd0, to_pool};
    end
  end

  assign free_tags = free_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      wait_head <= 4'd0;
      wait_tail <= 4'd0;
      wait_count <= 5'd0;
    end else begin
      wait_head <= wait_head + {3'd0, assign_wait};
      wait_tail <= wait_tail + {3'd0, to_wait};
      wait_count <= wait_count + {4'd0, to_wait} - {4'd0, assign_wait};
    end
  end

  always @(posedge clk) begin
    if (to_wait)
      wait_entry[wait_tail] <= {read_id, read_address};
  end

  assign wait_pending = waiting;
  assign wait_address = wait_first[39:0];

  // HANDOFF TO THE REQUEST ORDER
  reg       handoff;
  reg [6:0] handoff_number;

  always @(posedge clk) begin
    if (!reset_n)
      handoff <= 1'b0;
    else
      handoff <= give & ~bypass_fire;
  end

  always @(posedge clk) begin
    handoff_number <= given_tag;
  end

  assign handoff_valid = handoff;
  assign handoff_tag = handoff_number;

  // TABLE WRITE STAGING
  // Writes go out one cycle after the decision, so the response check of a released tag reads
  // the old word before the new owner's word is written.
  wire        stage_gclk;
  reg         stage_valid;
  reg  [6:0]  stage_tag;
  reg  [39:0] stage_address;
  reg  [7:0]  stage_id;
  wire [63:0] stage_codeword;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (give),
    .scan_en   (scan_en),
    .gated_clk (stage_gclk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= give;
  end

  always @(posedge stage_gclk) begin
    stage_tag <= given_tag;
    stage_address <= given_address;
    stage_id <= given_id;
  end

  secded_encode u_encode (
    .data     ({16'd0, 1'b1, stage_address}),
    .codeword (stage_codeword)
  );

  wire        inject_now = stage_valid & inject_arm;
  wire [63:0] written_word = stage_codeword ^ {62'd0, inject_now & inject_double, inject_now};

  assign inject_done = inject_now;

  // READ IDS AND OUTSTANDING FLAGS
  reg [7:0]   id_store [0:127];
  reg [127:0] outstanding;

  // Written from the staging register, so the lookup one stage after a release still sees the
  // released read's own ID.
  always @(posedge clk) begin
    if (stage_valid)
      id_store[stage_tag] <= stage_id;
  end

  // A response in the cycle media takes its request finds the flag not yet set, so the taken
  // transfer counts directly. Its beat 0 then clears the flag on the edge that sets it.
  wire [127:0] set_onehot = outstanding_set ? (128'd1 << outstanding_tag) : 128'd0;
  wire [127:0] clear_onehot = release_valid ? (128'd1 << release_tag) : 128'd0;

  always @(posedge clk) begin
    if (!reset_n)
      outstanding <= 128'd0;
    else
      outstanding <= (outstanding | set_onehot) & ~clear_onehot;
  end

  assign response_outstanding = outstanding[response_tag] | (outstanding_set & (outstanding_tag == response_tag));
  assign lookup_read_id = id_store[lookup_tag];

  // TABLE
  wire [63:0] read_word;
  wire        port_a = check_claim;
  wire        port_b = dispatch_valid & ~check_claim;

  assign dispatch_grant = ~check_claim;

  sram_2p_128x64 u_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          ((port_a & check_read) | port_b),
    .read_address  (port_a ? check_tag : dispatch_tag),
    .read_data     (read_word),
    .write         (stage_valid),
    .write_address (stage_tag),
    .write_data    (written_word)
  );

  // READ PIPELINE
  reg [5:1]  pipe_a;
  reg [5:1]  pipe_b;
  reg [5:1]  pipe_read;
  reg [16:0] pipe_payload [1:5];
  reg [6:0]  pipe_tag [1:5];
  reg [63:0] captured_word;

  always @(posedge clk) begin
    if (!reset_n) begin
      pipe_a <= 5'd0;
      pipe_b <= 5'd0;
      pipe_read <= 5'd0;
    end else begin
      pipe_a <= {pipe_a[4:1], port_a & check_valid};
      pipe_b <= {pipe_b[4:1], port_b};
      pipe_read <= {pipe_read[4:1], (port_a & check_read & check_valid) | port_b};
    end
  end

  always @(posedge clk) begin
    pipe_payload[1] <= check_payload;
    pipe_payload[2] <= {pipe_payload[1][16:8], pipe_payload[1][16] ? pipe_payload[1][7:0] : id_store[pipe_tag[1]]};
    pipe_payload[3] <= pipe_payload[2];
    pipe_payload[4] <= pipe_payload[3];
    pipe_payload[5] <= pipe_payload[4];
    pipe_tag[1] <= port_a ? check_tag : dispatch_tag;
    pipe_tag[2] <= pipe_tag[1];
    pipe_tag[3] <= pipe_tag[2];
    pipe_tag[4] <= pipe_tag[3];
    pipe_tag[5] <= pipe_tag[4];
  end

  always @(posedge clk) begin
    if (pipe_read[2])
      captured_word <= read_word;
  end

  wire        decoded_valid;
  wire [56:0] decoded_data;
  wire        decoded_corrected;
  wire        decoded_uncorrectable;

  secded_decode u_decode (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (pipe_read[3]),
    .codeword      (captured_word),
    .out_valid     (decoded_valid),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  // A clean word without its valid bit is treated as uncorrectable
  wire bad_word = decoded_uncorrectable | ~decoded_data[40];

  assign result_valid = pipe_a[5];
  assign result_payload = pipe_payload[5];
  assign result_poison = bad_word;

  assign dispatch_result_valid = pipe_b[5];
  assign dispatch_result_tag = pipe_tag[5];
  assign dispatch_result_address = decoded_data[39:0];
  assign dispatch_result_uncorrectable = bad_word;

  assign event_table = decoded_valid & bad_word;
  assign event_table_tag = pipe_tag[5];
  assign event_corrected = decoded_valid & decoded_corrected & ~decoded_uncorrectable;

endmodule
