// Send control: SEND and confirm decode, read ring pointers and the fixed-latency send pipeline.
module send_control (
  input        clk,
  input        reset_n,

  // COMMAND
  input        cmd_valid,
  input  [2:0] cmd_opcode,
  input  [1:0] cmd_confirm,

  // RING
  input        announce_shown,  // a read_ready was on phy_resp in the previous cycle
  output [7:0] head_pointer,

  // READ BUFFER
  input        read_phase,
  output       drain0_valid,
  output [6:0] drain0_entry,
  output       drain1_valid,
  output [6:0] drain1_entry,
  output [6:0] flag_entry,
  input        flag_poison,
  input        flag_zero,

  // READ RETURN
  output       capture0,
  output       capture1,
  output       beat0_load,
  output       beat1_load,
  output       burst_poison,
  output       burst_zero,

  // EVENTS
  output       event_send,
  output       event_confirm
);

  localparam OP_SEND = 3'd3;

  // RING POINTERS
  reg [7:0] ready_pointer;     // next burst whose read_ready the host has not seen
  reg [7:0] send_pointer;      // next burst to send
  reg [7:0] delivered_pointer; // next burst whose beat 1 has not left the pins
  reg [7:0] head;              // oldest unconfirmed burst
  reg       send_last;         // a SEND was accepted in the previous cycle

  // CONFIRM
  wire delivered_waiting = head != delivered_pointer;
  wire confirm_clean = cmd_valid & (cmd_confirm == 2'd1);
  wire confirm_replay = cmd_valid & (cmd_confirm == 2'd2);
  wire confirm_reserved = cmd_valid & (cmd_confirm == 2'd3);
  wire clean_ok = confirm_clean & delivered_waiting;
  wire replay_ok = confirm_replay & delivered_waiting;

  // SEND
  wire       is_send = cmd_valid & (cmd_opcode == OP_SEND);
  wire       unsent = ready_pointer != send_pointer;
  wire       send_ok = is_send & ~send_last & (replay_ok | unsent);
  wire [7:0] send_entry = replay_ok ? head : send_pointer;

  assign event_send = is_send & ~send_ok;
  assign event_confirm = confirm_reserved | ((confirm_clean | confirm_replay) & ~delivered_waiting);

  // SEND PIPELINE
  // Stage k holds a SEND that was decoded k cycles earlier. A burst whose decode cycle allows
  // the bank 0 read (early) is read one cycle sooner and waits in the capture registers, so
  // both cases reach the pins 6 cycles after the SEND.
  reg [7:1] stage_valid;
  reg [7:1] stage_early;
  reg [7:1] stage_counted;     // cleared by a replay, so the burst does not count as delivered
  reg [6:0] entry1;
  reg [6:0] entry2;
  reg [5:2] stage_poison;
  reg [5:2] stage_zero;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 7'd0;
      stage_counted <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], send_ok};
      stage_counted <= {stage_counted[6:1] & {6{~replay_ok}}, send_ok};
    end
  end

  always @(posedge clk) begin
    stage_early <= {stage_early[6:1], read_phase};
    entry1 <= send_entry[6:0];
    entry2 <= entry1;
    stage_poison <= {stage_poison[4:2], flag_poison};
    stage_zero <= {stage_zero[4:2], flag_zero};
  end

  // POINTER UPDATE
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_pointer <= 8'd0;
      send_pointer <= 8'd0;
      delivered_pointer <= 8'd0;
      head <= 8'd0;
      send_last <= 1'b0;
    end else begin
      send_last <= send_ok;

      if (announce_shown)
        ready_pointer <= ready_pointer + 8'd1;

      if (send_ok)
        send_pointer <= send_entry + 8'd1;
      else if (replay_ok)
        send_pointer <= head;

      if (replay_ok)
        delivered_pointer <= head;
      else if (stage_valid[7] & stage_counted[7])
        delivered_pointer <= delivered_pointer + 8'd1;

      if (clean_ok)
        head <= head + 8'd1;
    end
  end

  assign head_pointer = head;

  // READ BUFFER CONTROL
  wire early_now = send_ok & read_phase;

  assign drain0_valid = early_now | (stage_valid[1] & ~stage_early[1]);
  assign drain0_entry = early_now ? send_entry[6:0] : entry1;
  assign drain1_valid = (stage_valid[1] & stage_early[1]) | (stage_valid[2] & ~stage_early[2]);
  assign drain1_entry = stage_valid[1] ? entry1 : entry2;
  assign flag_entry = entry1;

  // READ RETURN CONTROL
  assign capture0 = (stage_valid[2] & stage_early[2]) | (stage_valid[3] & ~stage_early[3]);
  assign capture1 = (stage_valid[3] & stage_early[3]) | (stage_valid[4] & ~stage_early[4]);
  assign beat0_load = stage_valid[4];
  assign beat1_load = stage_valid[5];
  assign burst_poison = stage_valid[4] ? stage_poison[4] : stage_poison[5];
  assign burst_zero = stage_valid[4] ? stage_zero[4] : stage_zero[5];

endmodule
