// Command decode: PHY command input, credit checks and the response word.
module command_decode #(
  parameter READ_TAGS = 128
) (
  input         clk,
  input         reset_n,

  input         port_reset_n,

  // PHY
  input         phy_cmd_valid,
  input  [63:0] phy_cmd,
  output        phy_ready,
  output        phy_resp_valid,
  output [15:0] phy_resp,
  output        link_up,

  // DECODED COMMAND
  output        cmd_valid,
  output [2:0]  cmd_opcode,
  output [1:0]  cmd_confirm,
  output        read_accept,
  output [7:0]  read_id,
  output [39:0] read_address,
  output        write_accept,
  output        write_refuse,
  output [39:0] write_address,
  output        flush_accept,

  // RESPONSE SOURCES
  input         announce_valid,
  input         announce_poison,
  input  [7:0]  announce_read_id,
  input         entry_freed,
  input         fence_done,
  input         fence_failed,
  input         error_pulse,
  output        announce_shown,
  output        fence_shown,

  // EVENTS
  output        event_credit,
  output [7:0]  event_credit_name,
  output        event_opcode
);

  localparam [8:0] READ_CREDITS = READ_TAGS + 16;
  localparam [7:0] WRITE_CREDITS = 8'd128;
  localparam [3:0] FLUSH_CREDITS = 4'd8;

  localparam OP_READ = 3'd1;
  localparam OP_WRITE = 3'd2;
  localparam OP_FLUSH = 3'd4;

  // INPUT REGISTER
  reg        ready;
  reg        link;
  reg        command_valid;
  reg [55:0] command;

  wire ready_out = ready & port_reset_n;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      link <= 1'b0;
    end else begin
      ready <= 1'b1;
      link <= ready_out;
    end
  end

  always @(posedge clk) begin
    command_valid <= phy_cmd_valid;
    command <= phy_cmd[55:0];
  end

  assign phy_ready = ready_out;
  assign link_up = link;

  // DECODE
  wire [2:0] opcode = command[2:0];
  wire       accepted = command_valid & link;

  reg [8:0] read_credits;
  reg [7:0] write_credits;
  reg [3:0] flush_credits;

  wire has_read = read_credits != 9'd0;
  wire has_write = write_credits != 8'd0;
  wire has_flush = flush_credits != 4'd0;
  wire is_read = accepted & (opcode == OP_READ);
  wire is_write = accepted & (opcode == OP_WRITE);
  wire is_flush = accepted & (opcode == OP_FLUSH);

  assign cmd_valid = accepted;
  assign cmd_opcode = opcode;
  assign cmd_confirm = command[5:4];
  assign read_accept = is_read & has_read;
  assign read_id = command[15:8];
  assign read_address = command[55:16];
  assign write_accept = is_write & has_write;
  assign write_refuse = is_write & ~has_write;
  assign write_address = command[55:16];
  assign flush_accept = is_flush & has_flush;

  assign event_credit = (is_read & ~has_read) | write_refuse | (is_flush & ~has_flush);
  assign event_credit_name = is_read ? command[15:8] : 8'd0;
  assign event_opcode = accepted & (opcode[2] & (opcode[1] | opcode[0]));

  // WRITE CREDIT RETURN
  reg  [7:0] pending_credits;
  wire [7:0] pending_total = pending_credits + {7'd0, entry_freed};
  wire [1:0] credits_out = (pending_total > 8'd3) ? 2'd3 : pending_total[1:0];

  // CREDIT COUNTS
  // A credit counts for commands from the cycle after phy_resp shows it, as for the host, so
  // the counts take it from the response word one edge after that word is on the pins.
  reg       shown_read;
  reg [1:0] shown_write;
  reg       shown_flush;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_credits <= READ_CREDITS;
      write_credits <= WRITE_CREDITS;
      flush_credits <= FLUSH_CREDITS;
      pending_credits <= 8'd0;
    end else begin
      read_credits <= read_credits - {8'd0, read_accept} + {8'd0, shown_read};
      write_credits <= write_credits - {7'd0, write_accept} + {6'd0, shown_write};
      flush_credits <= flush_credits - {3'd0, flush_accept} + {3'd0, shown_flush};
      pending_credits <= pending_total - {6'd0, credits_out};
    end
  end

  // RESPONSE WORD
  wire [15:0] response;

  assign response[0] = announce_valid;
  assign response[1] = announce_valid & announce_poison;
  assign response[9:2] = announce_valid ? announce_read_id : 8'd0;
  assign response[11:10] = credits_out;
  assign response[12] = fence_done;
  assign response[13] = fence_failed;
  assign response[14] = error_pulse;
  assign response[15] = 1'b0;

  reg        response_valid;
  reg [15:0] response_word;

  always @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_word <= 16'd0;
    end else begin
      response_valid <= |response;
      response_word <= response;
    end
  end

  assign phy_resp_valid = response_valid & port_reset_n;
  assign phy_resp = response_word;

  // RETURNS SHOWN ON PHY_RESP
  always @(posedge clk) begin
    if (!reset_n) begin
      shown_read <= 1'b0;
      shown_write <= 2'd0;
      shown_flush <= 1'b0;
    end else begin
      shown_read <= response_word[0];
      shown_write <= response_word[11:10];
      shown_flush <= response_word[12] | response_word[13];
    end
  end

  assign announce_shown = shown_read;
  assign fence_shown = shown_flush;

endmodule
