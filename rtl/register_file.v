// Register file: control and status registers, error log, counters and error injection.
module register_file #(
  parameter READ_TAGS = 128
) (
  input         clk,
  input         reset_n,

  // ACCESS
  input         access_valid,
  input         access_write,
  input  [11:0] access_address,
  input  [31:0] access_wdata,
  output [31:0] access_rdata,
  output        access_error,

  // EVENTS
  input         event_credit,
  input  [7:0]  event_credit_name,
  input         event_send,
  input         event_confirm,
  input         event_opcode,
  input         event_data,
  input         event_crc,
  input  [6:0]  event_crc_entry,
  input  [4:0]  event_crc_mask,
  input         event_read_table,
  input  [6:0]  event_read_table_tag,
  input         event_write_table,
  input  [6:0]  event_write_table_entry,
  input         event_response,
  input  [6:0]  event_response_tag,
  input         event_completion,
  input  [6:0]  event_completion_entry,
  input         corrected_read,
  input         corrected_write,

  // OCCUPANCY
  input  [7:0]  free_entries,
  input  [7:0]  free_tags,
  input  [3:0]  fences_outstanding,

  // INJECTION
  output        inject_read_arm,
  output        inject_write_arm,
  output        inject_double,
  input         inject_read_done,
  input         inject_write_done,

  output        error_pulse,
  output        interrupt
);

  localparam [7:0] TAG_COUNT = READ_TAGS;

  // EVENT REGISTERS
  reg [9:0]  event_flags;  // bit k is the event with code k+1, bit 9 is the second code 9 source
  reg [7:0]  name_credit;
  reg [6:0]  name_crc;
  reg [4:0]  mask_crc;
  reg [6:0]  name_read_table;
  reg [6:0]  name_write_table;
  reg [6:0]  name_response;
  reg [6:0]  name_completion;
  reg [1:0]  corrected_flags;

  always @(posedge clk) begin
    if (!reset_n) begin
      event_flags <= 10'd0;
      corrected_flags <= 2'd0;
    end else begin
      event_flags <= {event_completion, event_response, event_write_table, event_read_table,
                      event_crc, event_data, event_opcode, event_confirm, event_send, event_credit};
      corrected_flags <= {corrected_write, corrected_read};
    end
  end

  always @(posedge clk) begin
    name_credit <= event_credit_name;
    name_crc <= event_crc_entry;
    mask_crc <= event_crc_mask;
    name_read_table <= event_read_table_tag;
    name_write_table <= event_write_table_entry;
    name_response <= event_response_tag;
    name_completion <= event_completion_entry;
  end

  // LOWEST CODE FIRST
  reg [3:0] pick_code;
  reg [7:0] pick_name;
  reg [4:0] pick_mask;

  always @* begin
    pick_code = 4'd0;
    pick_name = 8'd0;
    pick_mask = 5'd0;
    if (event_flags[0]) begin
      pick_code = 4'd1;
      pick_name = name_credit;
    end else if (event_flags[1]) begin
      pick_code = 4'd2;
    end else if (event_flags[2]) begin
      pick_code = 4'd3;
    end else if (event_flags[3]) begin
      pick_code = 4'd4;
    end else if (event_flags[4]) begin
      pick_code = 4'd5;
    end else if (event_flags[5]) begin
      pick_code = 4'd6;
      pick_name = {1'b0, name_crc};
      pick_mask = mask_crc;
    end else if (event_flags[6]) begin
      pick_code = 4'd7;
      pick_name = {1'b0, name_read_table};
    end else if (event_flags[7]) begin
      pick_code = 4'd8;
      pick_name = {1'b0, name_write_table};
    end else if (event_flags[8]) begin
      pick_code = 4'd9;
      pick_name = {1'b0, name_response};
    end else if (event_flags[9]) begin
      pick_code = 4'd9;
      pick_name = {1'b0, name_completion};
    end
  end

  wire any_event = event_flags != 10'd0;
  wire several_events = (event_flags & (event_flags - 10'd1)) != 10'd0;

  // ACCESS DECODE
  localparam [9:0] A_ID = 10'h000;
  localparam [9:0] A_CONTROL = 10'h001;
  localparam [9:0] A_STATUS = 10'h002;
  localparam [9:0] A_ERROR_LOG = 10'h003;
  localparam [9:0] A_INJECT = 10'h004;
  localparam [9:0] A_OCCUPANCY = 10'h005;
  localparam [9:0] A_CORRECTED = 10'h008;
  localparam [9:0] A_UNCORRECTED = 10'h009;
  localparam [9:0] A_CRC_ERRORS = 10'h00A;
  localparam [9:0] A_PROTOCOL_ERRORS = 10'h00B;

  wire [9:0] word_address = access_address[11:2];
  wire       aligned = access_address[1:0] == 2'd0;
  wire       hit_id = aligned & (word_address == A_ID);
  wire       hit_control = aligned & (word_address == A_CONTROL);
  wire       hit_status = aligned & (word_address == A_STATUS);
  wire       hit_log = aligned & (word_address == A_ERROR_LOG);
  wire       hit_inject = aligned & (word_address == A_INJECT);
  wire       hit_occupancy = aligned & (word_address == A_OCCUPANCY);
  wire       hit_corrected = aligned & (word_address == A_CORRECTED);
  wire       hit_uncorrected = aligned & (word_address == A_UNCORRECTED);
  wire       hit_crc = aligned & (word_address == A_CRC_ERRORS);
  wire       hit_protocol = aligned & (word_address == A_PROTOCOL_ERRORS);
  wire       hit = hit_id | hit_control | hit_status | hit_log | hit_inject | hit_occupancy
                   | hit_corrected | hit_uncorrected | hit_crc | hit_protocol;
  wire       write_access = access_valid & access_write;
  wire       read_access = access_valid & ~access_write;

  // ERROR LOG
  reg [20:0] log_entry [0:15];
  reg [3:0]  log_write;
  reg [3:0]  log_read;
  reg [4:0]  log_count;
  reg        overflow;

  wire log_push = any_event & (log_count != 5'd16);
  wire log_pop = read_access & hit_log & (log_count != 5'd0);
  wire log_lost = several_events | (any_event & (log_count == 5'd16));

  always @(posedge clk) begin
    if (!reset_n) begin
      log_write <= 4'd0;
      log_read <= 4'd0;
      log_count <= 5'd0;
      overflow <= 1'b0;
    end else begin
      log_write <= log_write + {3'd0, log_push};
      log_read <= log_read + {3'd0, log_pop};
      log_count <= log_count + {4'd0, log_push} - {4'd0, log_pop};
      if (log_lost)
        overflow <= 1'b1;
      else if (write_access && hit_status && access_wdata[8])
        overflow <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (log_push)
      log_entry[log_write] <= {pick_mask, pick_name, 4'd0, pick_code};
  end

  // COUNTERS
  reg [15:0] corrected_count;
  reg [15:0] uncorrected_count;
  reg [15:0] crc_count;
  reg [15:0] protocol_count;

  wire [1:0] corrected_add = {1'b0, corrected_flags[0]} + {1'b0, corrected_flags[1]};
  wire [1:0] uncorrected_add = {1'b0, event_flags[6]} + {1'b0, event_flags[7]};
  wire [2:0] protocol_add = {2'd0, event_flags[0]} + {2'd0, event_flags[1]} + {2'd0, event_flags[2]}
                            + {2'd0, event_flags[3]} + {2'd0, event_flags[4]} + {2'd0, event_flags[8]}
                            + {2'd0, event_flags[9]};
  wire [16:0] corrected_sum = {1'b0, corrected_count} + {15'd0, corrected_add};
  wire [16:0] uncorrected_sum = {1'b0, uncorrected_count} + {15'd0, uncorrected_add};
  wire [16:0] crc_sum = {1'b0, crc_count} + {16'd0, event_flags[5]};
  wire [16:0] protocol_sum = {1'b0, protocol_count} + {14'd0, protocol_add};

  always @(posedge clk) begin
    if (!reset_n) begin
      corrected_count <= 16'd0;
      uncorrected_count <= 16'd0;
      crc_count <= 16'd0;
      protocol_count <= 16'd0;
    end else begin
      if (write_access && hit_corrected)
        corrected_count <= 16'd0;
      else
        corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];

      if (write_access && hit_uncorrected)
        uncorrected_count <= 16'd0;
      else
        uncorrected_count <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];

      if (write_access && hit_crc)
        crc_count <= 16'd0;
      else
        crc_count <= crc_sum[16] ? 16'hFFFF : crc_sum[15:0];

      if (write_access && hit_protocol)
        protocol_count <= 16'd0;
      else
        protocol_count <= protocol_sum[16] ? 16'hFFFF : protocol_sum[15:0];
    end
  end

  // CONTROL AND INJECTION
  reg       irq_enable;
  reg       uncorrected_irq_enable;
  reg [2:0] inject;

  always @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 1'b0;
      uncorrected_irq_enable <= 1'b0;
      inject <= 3'd0;
    end else begin
      if (write_access && hit_control) begin
        irq_enable <= access_wdata[0];
        uncorrected_irq_enable <= access_wdata[1];
      end

      if (write_access && hit_inject)
        inject <= access_wdata[2:0];
      else
        inject <= inject & ~{1'b0, inject_write_done, inject_read_done};
    end
  end

  assign inject_read_arm = inject[0];
  assign inject_write_arm = inject[1];
  assign inject_double = inject[2];

  // READ DATA
  reg [31:0] read_word;

  always @* begin
    read_word = 32'd0;
    if (hit_id)
      read_word = {8'd2, TAG_COUNT, 16'h4854};
    if (hit_control)
      read_word = {30'd0, uncorrected_irq_enable, irq_enable};
    if (hit_status)
      read_word = {23'd0, overflow, 3'd0, log_count};
    if (hit_log && log_count != 5'd0)
      read_word = {11'd0, log_entry[log_read]};
    if (hit_inject)
      read_word = {29'd0, inject};
    if (hit_occupancy)
      read_word = {12'd0, fences_outstanding, free_tags, free_entries};
    if (hit_corrected)
      read_word = {16'd0, corrected_count};
    if (hit_uncorrected)
      read_word = {16'd0, uncorrected_count};
    if (hit_crc)
      read_word = {16'd0, crc_count};
    if (hit_protocol)
      read_word = {16'd0, protocol_count};
  end

  reg [31:0] rdata;
  reg        error;
  reg        error_flag;
  reg        irq;

  always @(posedge clk) begin
    if (!reset_n) begin
      rdata <= 32'd0;
      error <= 1'b0;
      error_flag <= 1'b0;
      irq <= 1'b0;
    end else begin
      rdata <= (access_valid & hit & ~access_write) ? read_word : 32'd0;
      error <= access_valid & ~hit;
      error_flag <= any_event;
      irq <= (irq_enable & ((log_count != 5'd0) | overflow))
             | (uncorrected_irq_enable & (uncorrected_count != 16'd0));
    end
  end

  assign access_rdata = rdata;
  assign access_error = error;
  assign error_pulse = error_flag;
  assign interrupt = irq;

endmodule
