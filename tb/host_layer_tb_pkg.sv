`timescale 1ns/1ps
package host_layer_tb_pkg;

  typedef logic [319:0] beat_t;
  typedef logic [39:0] addr_t;

  // SIZES
  localparam int READ_TAGS     = 128;
  localparam int WRITE_ENTRIES = 128;
  localparam int READ_CREDITS  = READ_TAGS + 16;
  localparam int READ_ENTRIES  = 128;
  localparam int WRITE_CREDITS = 128;
  localparam int FLUSH_CREDITS = 8;
  localparam int SEND_LATENCY  = 6;
  localparam int LOG_DEPTH     = 16;

  // COMMAND FIELDS
  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_READ  = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_SEND  = 3'd3;
  localparam logic [2:0] OP_FLUSH = 3'd4;
  localparam logic [1:0] CONFIRM_NONE     = 2'd0;
  localparam logic [1:0] CONFIRM_CLEAN    = 2'd1;
  localparam logic [1:0] CONFIRM_REPLAY   = 2'd2;
  localparam logic [1:0] CONFIRM_RESERVED = 2'd3;

  // ERROR CODES
  localparam int ERR_CREDIT      = 1;
  localparam int ERR_SEND        = 2;
  localparam int ERR_CONFIRM     = 3;
  localparam int ERR_OPCODE      = 4;
  localparam int ERR_WRDATA      = 5;
  localparam int ERR_CRC         = 6;
  localparam int ERR_READ_TABLE  = 7;
  localparam int ERR_WRITE_TABLE = 8;
  localparam int ERR_MEDIA       = 9;

  // REGISTERS
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_ERROR_LOG       = 12'h00C;
  localparam logic [11:0] REG_INJECT          = 12'h010;
  localparam logic [11:0] REG_OCCUPANCY       = 12'h014;
  localparam logic [11:0] REG_CORRECTED       = 12'h020;
  localparam logic [11:0] REG_UNCORRECTED     = 12'h024;
  localparam logic [11:0] REG_CRC_ERRORS      = 12'h028;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h02C;
  localparam int          ID_SIGNATURE        = 16'h4854;
  localparam int          ID_VERSION          = 2;

  // BENCH HOST ITEMS
  localparam int ITEM_READ  = 0;
  localparam int ITEM_WRITE = 1;
  localparam int ITEM_FLUSH = 2;
  localparam int ITEM_RAW   = 3;
  localparam int ITEM_SEND  = 4;
  localparam int ITEM_LONE  = 5;
  localparam int ITEM_EXTRA = 6;
  localparam int ITEM_GAP   = 7;
  localparam int ITEM_CONFIRM = 8;

  // BENCH MEDIA RESPONSE STATES
  localparam int MEDIA_IDLE    = 0;
  localparam int MEDIA_FIRST   = 1;   // write completion or read beat 0 offered
  localparam int MEDIA_GAP     = 2;
  localparam int MEDIA_SECOND  = 3;   // read beat 1 offered
  localparam int MEDIA_INVALID = 4;   // injected transfer offered
  localparam int MEDIA_GAP_WRITE = 5; // write completion offered between the beats of a read

  // ERROR REPORTING
  int unsigned error_count = 0;
  int unsigned check_count = 0;
  int unsigned tb_cycle = 0;

  function automatic void tb_fail(string message);
    error_count++;
    if (error_count <= 200)
      $error("cycle %0d: %s", tb_cycle, message);
  endfunction

  function automatic void tb_check(bit condition, string message);
    check_count++;
    if (!condition)
      tb_fail(message);
  endfunction

  // LINK CRC
  function automatic logic [7:0] lane_crc(beat_t beat0, beat_t beat1, int lane);
    logic [7:0] crc;
    logic [127:0] message;
    crc = 8'h00;
    message = {beat1[64*lane +: 64], beat0[64*lane +: 64]};
    for (int i = 0; i < 128; i++)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic [39:0] burst_crc(beat_t beat0, beat_t beat1);
    logic [39:0] crc;
    for (int lane = 0; lane < 5; lane++)
      crc[8*lane +: 8] = lane_crc(beat0, beat1, lane);
    return crc;
  endfunction

  // DATA PATTERNS
  // Media content that was never written is a fixed function of the address.
  function automatic beat_t initial_beat(addr_t address, int beat);
    logic [63:0] state;
    beat_t value;
    state = {23'h2d0be3, beat[0], address} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int i = 0; i < 5; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[64*i +: 64] = state;
    end
    return value;
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 10; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Reserved bits carry noise so that the block is seen to ignore them.
  function automatic logic [63:0] command_word(logic [2:0] opcode, logic [1:0] confirm, logic [7:0] read_id, addr_t address);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[2:0] = opcode;
    word[5:4] = confirm;
    word[15:8] = read_id;
    word[55:16] = address;
    return word;
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    return address inside {REG_ID, REG_CONTROL, REG_STATUS, REG_ERROR_LOG, REG_INJECT, REG_OCCUPANCY,
                           REG_CORRECTED, REG_UNCORRECTED, REG_CRC_ERRORS, REG_PROTOCOL_ERRORS};
  endfunction

  function automatic bit register_writable(logic [11:0] address);
    return address inside {REG_CONTROL, REG_STATUS, REG_INJECT, REG_CORRECTED, REG_UNCORRECTED,
                           REG_CRC_ERRORS, REG_PROTOCOL_ERRORS};
  endfunction

endpackage
