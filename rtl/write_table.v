// Write table: write entry allocator, write metadata table with SEC-DED, per-entry flags and completions.
module write_table (
  input         clk,
  input         reset_n,
  input         scan_en,

  // ALLOCATION AT DECODE
  input         write_accept,
  input  [39:0] write_address,
  input  [3:0]  write_epoch,
  output [6:0]  write_entry,

  // DISPATCH READ
  input         dispatch_valid,
  input  [6:0]  dispatch_entry,
  output        result_valid,
  output [6:0]  result_entry,
  output [39:0] result_address,
  output        result_poison,
  output        result_uncorrectable,

  // ENTRY FLAGS
  input         landed_valid,
  input  [6:0]  landed_entry,
  input         landed_poison,
  input         sent_set,
  input  [6:0]  sent_entry,

  // COMPLETIONS
  input         completion_valid,
  input  [6:0]  completion_entry,
  input         drop_valid,
  input  [6:0]  drop_entry,
  output        drop_accept,
  output        retire_valid,
  output [3:0]  retire_epoch,
  output        retire_failed,
  output        entry_freed,

  // REGISTERS
  input         inject_arm,
  input         inject_double,
  output        inject_done,
  output        event_table,
  output [6:0]  event_table_entry,
  output        event_completion,
  output [6:0]  event_completion_entry,
  output        event_corrected,
  output [7:0]  free_entries
);

  // ENTRY ALLOCATOR
  // The next free entry is found a cycle ahead, so decode only takes a register.
  reg [127:0] free;
  reg [6:0]   next_entry;
  reg [127:0] next_onehot;
  reg [7:0]   free_count;
  wire [127:0] freeing_onehot;
  wire         freeing;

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

  wire next_valid = next_onehot != 128'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      free <= {128{1'b1}};
      next_entry <= 7'd0;
      next_onehot <= 128'd0;
      free_count <= 8'd128;
    end else begin
      free <= (free & ~(write_accept ? next_onehot : 128'd0)) | freeing_onehot;
      if (write_accept || !next_valid) begin
        next_entry <= lowest_index;
        next_onehot <= lowest;
      end
      free_count <= free_count - {7'd0, write_accept} + {7'd0, freeing};
    end
  end

  assign write_entry = next_entry;

  // PER-ENTRY FLAGS
  reg [3:0]   epoch [0:127];
  reg [127:0] poison;
  reg [127:0] sent;

  always @(posedge clk) begin
    if (write_accept)
      epoch[next_entry] <= write_epoch;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      poison <= 128'd0;
      sent <= 128'd0;
    end else begin
      if (landed_valid)
        poison[landed_entry] <= landed_poison;
      sent <= (sent & ~freeing_onehot) | (sent_set ? (128'd1 << sent_entry) : 128'd0);
    end
  end

  // TABLE WRITE STAGING
  wire        stage_gclk;
  reg         stage_valid;
  reg  [6:0]  stage_entry;
  reg  [39:0] stage_address;
  wire [63:0] stage_codeword;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (stage_gclk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= write_accept;
  end

  always @(posedge stage_gclk) begin
    stage_entry <= next_entry;
    stage_address <= write_address;
  end

  secded_encode u_encode (
    .data     ({16'd0, 1'b1, stage_address}),
    .codeword (stage_codeword)
  );

  // Injection flips bit 0, and bit 1 for a double error, of the next word written
  wire        inject_now = stage_valid & inject_arm;
  wire [63:0] written_word = stage_codeword ^ {62'd0, inject_now & inject_double, inject_now};

  assign inject_done = inject_now;

  // TABLE
  wire [63:0] read_word;

  sram_2p_128x64 u_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (dispatch_valid),
    .read_address  (dispatch_entry),
    .read_data     (read_word),
    .write         (stage_valid),
    .write_address (stage_entry),
    .write_data    (written_word)
  );

  // READ PIPELINE
  reg [5:1]  read_valid;
  reg [6:0]  read_entry [1:5];
  reg [5:1]  read_poison;
  reg [63:0] captured_word;

  always @(posedge clk) begin
    if (!reset_n)
      read_valid <= 5'd0;
    else
      read_valid <= {read_valid[4:1], dispatch_valid};
  end

  always @(posedge clk) begin
    read_entry[1] <= dispatch_entry;
    read_entry[2] <= read_entry[1];
    read_entry[3] <= read_entry[2];
    read_entry[4] <= read_entry[3];
    read_entry[5] <= read_entry[4];
    read_poison <= {read_poison[4:1], poison[dispatch_entry]};
  end

  always @(posedge clk) begin
    if (read_valid[2])
      captured_word <= read_word;
  end

  wire        decoded_valid;
  wire [56:0] decoded_data;
  wire        decoded_corrected;
  wire        decoded_uncorrectable;

  secded_decode u_decode (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (read_valid[3]),
    .codeword      (captured_word),
    .out_valid     (decoded_valid),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  // A clean word without its valid bit is treated as uncorrectable
  wire bad_word = decoded_uncorrectable | ~decoded_data[40];

  assign result_valid = decoded_valid;
  assign result_entry = read_entry[5];
  assign result_address = decoded_data[39:0];
  assign result_poison = read_poison[5];
  assign result_uncorrectable = bad_word;

  assign event_table = decoded_valid & bad_word;
  assign event_table_entry = read_entry[5];
  assign event_corrected = decoded_valid & decoded_corrected & ~decoded_uncorrectable;

  // COMPLETION QUEUE
  // Media completions and dropped writes meet here. A drop waits while the queue is more than
  // half full, so a completion always finds room.
  reg [8:0] queue_data [0:3];  // drop, counted, entry
  reg [1:0] queue_write;
  reg [1:0] queue_read;
  reg [2:0] queue_count;

  // Retire stage, the queue's head a cycle later
  reg       retire_check;
  reg       retire_drop;
  reg [6:0] retire_entry;
  reg       retire_sent;
  reg       retire_taken;      // counted when it arrived

  wire take_drop = drop_valid & (queue_count <= 3'd2) & ~(completion_valid & (queue_count == 3'd2));
  wire queue_pop = queue_count != 3'd0;
  wire [1:0] pushes = {1'b0, completion_valid} + {1'b0, take_drop};

  assign drop_accept = take_drop;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + pushes;
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_count <= queue_count + {1'b0, pushes} - {2'd0, queue_pop};
    end
  end

  // A completion is judged by the entry's state in the cycle media sent it, with a beat 1 taken
  // in that same cycle counted as sent. An entry is freed once, so a completion counts only if no
  // counted completion for its entry waits in the queue or at the retire stage; a repeated one is
  // logged at retire like any completion for an entry that was not sent.
  wire completion_sent = sent[completion_entry] | (sent_set & (sent_entry == completion_entry));
  reg  completion_queued;
  integer slot;

  always @* begin
    completion_queued = retire_check & ~retire_drop & retire_taken & (retire_entry == completion_entry);
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if ((slot[1:0] - queue_read) < queue_count[1:0] || queue_count[2])
        completion_queued = completion_queued
                            | (~queue_data[slot][8] & queue_data[slot][7] & (queue_data[slot][6:0] == completion_entry));
    end
  end

  wire completion_counted = completion_sent & ~completion_queued;

  always @(posedge clk) begin
    if (completion_valid)
      queue_data[queue_write] <= {1'b0, completion_counted, completion_entry};
    if (take_drop && completion_valid)
      queue_data[queue_write + 2'd1] <= {1'b1, 1'b0, drop_entry};
    else if (take_drop)
      queue_data[queue_write] <= {1'b1, 1'b0, drop_entry};
  end

  // RETIRE
  wire [8:0] head_event = queue_data[queue_read];
  reg  [3:0] retire_epoch_q;
  reg        retire_poison;

  always @(posedge clk) begin
    if (!reset_n)
      retire_check <= 1'b0;
    else
      retire_check <= queue_pop;
  end

  always @(posedge clk) begin
    retire_drop <= head_event[8];
    retire_entry <= head_event[6:0];
    retire_sent <= head_event[7] & sent[head_event[6:0]] & ~(freeing & (retire_entry == head_event[6:0]));
    retire_taken <= head_event[7];
    retire_epoch_q <= epoch[head_event[6:0]];
    retire_poison <= poison[head_event[6:0]];
  end

  assign freeing = retire_check & (retire_drop | retire_sent);
  assign freeing_onehot = freeing ? (128'd1 << retire_entry) : 128'd0;

  // FREE ENTRIES SHOWN
  // An entry is freed three cycles after its completion arrives, while a WRITE takes one at
  // decode, so the free count alone can sit below every state that the pins pass through. The
  // count read by the registers adds the counted completions on their way to the retire stage.
  reg [2:0] completions_on_way;
  wire      arriving = completion_valid & completion_counted;
  wire      leaving = retire_check & ~retire_drop & retire_taken;

  always @(posedge clk) begin
    if (!reset_n)
      completions_on_way <= 3'd0;
    else
      completions_on_way <= completions_on_way + {2'd0, arriving} - {2'd0, leaving};
  end

  assign free_entries = free_count + {5'd0, completions_on_way};

  assign retire_valid = freeing;
  assign retire_epoch = retire_epoch_q;
  assign retire_failed = retire_drop | retire_poison;
  assign entry_freed = freeing;
  assign event_completion = retire_check & ~retire_drop & ~retire_sent;
  assign event_completion_entry = retire_entry;

endmodule
