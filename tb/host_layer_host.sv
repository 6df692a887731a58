`timescale 1ns/1ps
module host_layer_host
  import host_layer_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample,
  input  logic         phy_ready,
  input  logic         phy_resp_valid,
  input  logic [15:0]  phy_resp,
  output logic         phy_cmd_valid,
  output logic [63:0]  phy_cmd,
  output logic         phy_wrdata_valid,
  output logic [319:0] phy_wrdata,
  output logic [39:0]  phy_wrcrc
);

  // Slots of the DRAM bus calendar, enough for write data held back by several hundred cycles
  localparam int CALENDAR = 1024;

  typedef struct {
    int          kind;
    addr_t       address;
    logic [63:0] raw;
    logic [4:0]  bad_lanes;
    bit          forced;
    int          value;         // gap length, or data delay of a WRITE (0 for the default)
    int          at;            // cycle the command must go out in, -1 for any
  } item_t;

  typedef struct {
    int read_id;
    int seen;
    int react;
    int sent_at;
    int confirm_at;
  } burst_t;

  typedef struct {
    int          start;
    bit          lone;
    beat_t       beat0;
    beat_t       beat1;
    logic [39:0] crc;
  } data_plan_t;

  // KNOBS
  int    auto_reads = 0;
  int    auto_writes = 0;
  int    auto_flushes = 0;
  int    read_weight = 50;
  int    write_weight = 50;
  int    flush_weight = 0;
  int    command_pct = 100;      // chance of a new command in a free cycle
  addr_t address_base = 40'h0;
  int    address_span = 65536;
  bit    send_enable = 1;
  bit    confirm_enable = 1;
  int    send_parity = -1;    // SENDs only on cycles of this parity, -1 for any
  int    react_min = 2;
  int    react_max = 2;
  int    confirm_min = 0;
  int    confirm_max = 2;
  int    replay_pct = 0;
  int    replay_next = 0;
  int    crc_error_pct = 0;
  int    data_delay_min = 2;
  int    data_delay_max = 2;
  int    data_gap_min = 0;      // idle cycles after each burst that follows a WRITE
  int    data_gap_max = 0;
  int    credit_react = 1;
  bit    single_bus = 1;
  bit    noise = 1;
  bit    junk_in_reset = 0;

  // STATE
  int         cycle = 0;
  bit         active = 0;
  int         write_credits = 0;
  int         read_credits = 0;
  int         flush_credits = 0;
  int         credit_mature[$];
  int         credit_amount[$];
  bit         id_busy[256];
  int         next_id = 0;
  burst_t     bursts[$];
  int         sent_count = 0;
  int         last_send = -100;
  data_plan_t plans[$];
  bit         data_busy[CALENDAR];
  bit         read_busy[CALENDAR];
  int         data_tail = 0;
  bit         in_burst = 0;
  data_plan_t current_plan;
  item_t      items[$];
  int         gap_left = 0;
  int         outstanding_reads = 0;

  // STATISTICS
  int reads_issued = 0;
  int writes_issued = 0;
  int flushes_issued = 0;
  int sends_issued = 0;
  int replays_issued = 0;
  int crc_errors_sent = 0;

  initial begin
    phy_cmd_valid = 0;
    phy_cmd = '0;
    phy_wrdata_valid = 0;
    phy_wrdata = '0;
    phy_wrcrc = '0;
    for (int i = 0; i < 256; i++)
      id_busy[i] = 0;
    for (int i = 0; i < CALENDAR; i++) begin
      data_busy[i] = 0;
      read_busy[i] = 0;
    end
  end

  // TEST INTERFACE
  function automatic void push(int kind, addr_t address, logic [63:0] raw, logic [4:0] bad_lanes, bit forced, int value, int at = -1);
    item_t item;
    item.kind = kind;
    item.address = address;
    item.raw = raw;
    item.bad_lanes = bad_lanes;
    item.forced = forced;
    item.value = value;
    item.at = at;
    items.push_back(item);
  endfunction

  // A read ID given by the test may be one that is already outstanding.
  function automatic void read(addr_t address, int read_id = -1);
    push(ITEM_READ, address, 0, 0, 0, read_id + 1);
  endfunction

  function automatic void write(addr_t address, logic [4:0] bad_lanes = 0, int delay = 0);
    push(ITEM_WRITE, address, 0, bad_lanes, 0, delay);
  endfunction

  function automatic void flush();
    push(ITEM_FLUSH, 0, 0, 0, 0, 0);
  endfunction

  function automatic void forced(int kind, addr_t address);
    push(kind, address, 0, 0, 1, 0);
  endfunction

  // A READ, WRITE, FLUSH or SEND in a chosen cycle, sent whether or not the host holds a
  // credit or an announced burst for it. It goes ahead of the host's own SEND in that cycle.
  function automatic void forced_at(int kind, int at, addr_t address = 0);
    push(kind, address, 0, 0, 1, 0, at);
  endfunction

  function automatic void raw(logic [63:0] word);
    push(ITEM_RAW, 0, word, 0, 0, 0);
  endfunction

  function automatic void gap(int length);
    push(ITEM_GAP, 0, 0, 0, 0, length);
  endfunction

  // A confirm placed by the test, on a NOP or on a SEND. It goes out even where it is
  // illegal, and it moves the host's own state only where it is legal.
  function automatic void confirm(logic [1:0] kind, bit with_send);
    push(ITEM_CONFIRM, 0, 0, 0, with_send, kind);
  endfunction

  // The same on a command word of the test's own, whose opcode the block may refuse. The
  // host never counts a SEND of such a word.
  function automatic void confirm_on(logic [1:0] kind, logic [63:0] word);
    push(ITEM_CONFIRM, 0, word, 0, 0, kind);
  endfunction

  function automatic bit idle();
    return active && items.size() == 0 && auto_reads == 0 && auto_writes == 0 && auto_flushes == 0 &&
           bursts.size() == 0 && plans.size() == 0 && !in_burst && outstanding_reads == 0 &&
           credit_mature.size() == 0 && write_credits == WRITE_CREDITS && flush_credits == FLUSH_CREDITS;
  endfunction

  function automatic int announced_unsent();
    return bursts.size() - sent_count;
  endfunction

  // BUS CALENDAR
  function automatic bit data_slot_free(int start);
    for (int c = start; c < start + 2; c++)
      if (data_busy[c % CALENDAR] || (single_bus && read_busy[c % CALENDAR]))
        return 0;
    return 1;
  endfunction

  function automatic bit read_slot_free(int start);
    for (int c = start; c < start + 2; c++)
      if (read_busy[c % CALENDAR] || (single_bus && data_busy[c % CALENDAR]))
        return 0;
    return 1;
  endfunction

  // Data follows its WRITEs in order, so only slots after the last planned burst are used.
  function automatic int find_data_slot(int earliest, int latest);
    int start = earliest;
    if (start < data_tail)
      start = data_tail;
    while (start <= latest) begin
      if (data_slot_free(start))
        return start;
      start++;
    end
    return -1;
  endfunction

  function automatic void plan_data(int start, bit lone, beat_t beat0, beat_t beat1, logic [39:0] crc, bit in_order);
    data_plan_t plan;
    int position = plans.size();
    plan.start = start;
    plan.lone = lone;
    plan.beat0 = beat0;
    plan.beat1 = beat1;
    plan.crc = crc;
    for (int i = 0; i < plans.size(); i++)
      if (plans[i].start > start) begin
        position = i;
        break;
      end
    plans.insert(position, plan);
    data_busy[start % CALENDAR] = 1;
    data_busy[(start + 1) % CALENDAR] = 1;
    if (in_order)
      data_tail = start + 2 + random_range(data_gap_min, data_gap_max);
  endfunction

  function automatic void make_burst(logic [4:0] bad_lanes, output beat_t beat0, output beat_t beat1, output logic [39:0] crc);
    beat0 = random_beat();
    beat1 = random_beat();
    crc = burst_crc(beat0, beat1);
    for (int lane = 0; lane < 5; lane++)
      if (bad_lanes[lane])
        crc[8*lane +: 8] ^= 8'(random_range(1, 255));
    if (bad_lanes != 0)
      crc_errors_sent++;
  endfunction

  function automatic int free_id();
    for (int n = 0; n < 256; n++) begin
      int id = (next_id + n) % 256;
      if (!id_busy[id]) begin
        next_id = (id + 1 + random_range(0, 3)) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic addr_t random_address();
    return address_base + addr_t'($urandom % address_span);
  endfunction

  function automatic void reset_state();
    write_credits = WRITE_CREDITS;
    read_credits = READ_CREDITS;
    flush_credits = FLUSH_CREDITS;
    credit_mature.delete();
    credit_amount.delete();
    for (int i = 0; i < 256; i++)
      id_busy[i] = 0;
    bursts.delete();
    sent_count = 0;
    last_send = -100;
    plans.delete();
    for (int i = 0; i < CALENDAR; i++) begin
      data_busy[i] = 0;
      read_busy[i] = 0;
    end
    data_tail = 0;
    in_burst = 0;
    outstanding_reads = 0;
  endfunction

  // RESPONSES
  always @(posedge sample) begin
    if (active && phy_resp_valid === 1'b1) begin
      if (phy_resp[0]) begin
        burst_t b;
        b.read_id = phy_resp[9:2];
        b.seen = cycle;
        b.react = random_range(react_min, react_max);
        b.sent_at = -1;
        b.confirm_at = 0;
        bursts.push_back(b);
        id_busy[phy_resp[9:2]] = 0;
        read_credits++;
        outstanding_reads--;
      end
      if (phy_resp[11:10] != 0) begin
        credit_mature.push_back(cycle + credit_react);
        credit_amount.push_back(phy_resp[11:10]);
      end
      if (phy_resp[12] || phy_resp[13])
        flush_credits++;
    end
  end

  // COMMANDS AND DATA
  always @(negedge clk) begin
    cycle++;
    data_busy[(cycle + CALENDAR - 1) % CALENDAR] = 0;
    read_busy[(cycle + CALENDAR - 1) % CALENDAR] = 0;
    if (phy_ready !== 1'b1) begin
      if (active)
        reset_state();
      active = 0;
      drive_idle();
      if (junk_in_reset) begin
        phy_cmd_valid = $urandom % 2;
        phy_cmd = {$urandom, $urandom};
        phy_wrdata_valid = $urandom % 2;
      end
    end else begin
      if (!active) begin
        active = 1;
        reset_state();
      end
      while (credit_mature.size() > 0 && credit_mature[0] <= cycle) begin
        void'(credit_mature.pop_front());
        write_credits += credit_amount.pop_front();
      end
      drive_command();
      drive_data();
    end
  end

  task automatic drive_idle();
    phy_cmd_valid = 0;
    phy_cmd = noise ? {$urandom, $urandom} : 64'd0;
    phy_wrdata_valid = 0;
    phy_wrdata = noise ? random_beat() : '0;
    phy_wrcrc = noise ? {8'($urandom), $urandom} : 40'd0;
  endtask

  task automatic drive_data();
    if (in_burst) begin
      phy_wrdata_valid = 1;
      phy_wrdata = current_plan.beat1;
      phy_wrcrc = current_plan.crc;
      in_burst = 0;
      return;
    end
    phy_wrdata_valid = 0;
    phy_wrdata = noise ? random_beat() : '0;
    phy_wrcrc = noise ? {8'($urandom), $urandom} : 40'd0;
    if (plans.size() > 0 && plans[0].start == cycle) begin
      current_plan = plans.pop_front();
      phy_wrdata_valid = 1;
      phy_wrdata = current_plan.beat0;
      in_burst = !current_plan.lone;
    end else if (plans.size() > 0 && plans[0].start < cycle) begin
      tb_fail("bench host missed a planned write data slot");
      void'(plans.pop_front());
    end
  endtask

  // The confirm decision is taken first, because it moves the send point for a SEND in the same command.
  task automatic drive_command();
    logic [1:0]  confirm = CONFIRM_NONE;
    int          candidate;
    bit          send_due;
    bit          sent_command = 0;
    bit          allow_confirm = 1;
    logic [63:0] word;

    if (confirm_enable && first_delivered() && cycle >= bursts[0].confirm_at) begin
      if (replay_next > 0 || random_range(1, 100) <= replay_pct)
        confirm = CONFIRM_REPLAY;
      else
        confirm = CONFIRM_CLEAN;
    end

    // Burst that a SEND would pull, counted before the confirm is applied
    candidate = (confirm == CONFIRM_REPLAY) ? 0 : sent_count;
    send_due = send_enable && cycle - last_send >= 2 && candidate < bursts.size() && (send_parity < 0 || cycle % 2 == send_parity);
    if (send_due)
      send_due = bursts[candidate].seen + bursts[candidate].react <= cycle && read_slot_free(cycle + SEND_LATENCY);
    if (send_due && items.size() > 0)
      if (items[0].at == cycle)
        send_due = 0;

    phy_cmd_valid = 0;
    phy_cmd = noise ? {$urandom, $urandom} : 64'd0;

    if (send_due) begin
      word = command_word(OP_SEND, CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom}));
      commit_confirm(confirm);
      commit_send();
      sent_command = 1;
    end else if (try_item(word, allow_confirm)) begin
      sent_command = 1;
      if (allow_confirm)
        commit_confirm(confirm);
    end else if (try_auto(word, send_enable && candidate < bursts.size())) begin
      sent_command = 1;
      commit_confirm(confirm);
    end else if (confirm != CONFIRM_NONE) begin
      word = command_word(OP_NOP, CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom}));
      commit_confirm(confirm);
      sent_command = 1;
    end
    if (sent_command) begin
      if (allow_confirm)
        word[5:4] = confirm;
      phy_cmd_valid = 1;
      phy_cmd = word;
    end
  endtask

  function automatic bit first_delivered();
    if (sent_count == 0)
      return 0;
    return bursts[0].sent_at + SEND_LATENCY + 1 < cycle;
  endfunction

  function automatic void commit_confirm(logic [1:0] confirm);
    if (confirm == CONFIRM_CLEAN) begin
      void'(bursts.pop_front());
      sent_count--;
    end else if (confirm == CONFIRM_REPLAY) begin
      sent_count = 0;
      replays_issued++;
      if (replay_next > 0)
        replay_next--;
    end
  endfunction

  function automatic void commit_send();
    bursts[sent_count].sent_at = cycle;
    bursts[sent_count].confirm_at = cycle + SEND_LATENCY + 2 + random_range(confirm_min, confirm_max);
    sent_count++;
    last_send = cycle;
    sends_issued++;
    read_busy[(cycle + SEND_LATENCY) % CALENDAR] = 1;
    read_busy[(cycle + SEND_LATENCY + 1) % CALENDAR] = 1;
  endfunction

  function automatic bit issue_read(addr_t address, bit force_it, output logic [63:0] word, input int given_id = -1);
    int id = given_id >= 0 ? given_id : free_id();
    if (id < 0 || (read_credits == 0 && !force_it))
      return 0;
    word = command_word(OP_READ, CONFIRM_NONE, 8'(id), address);
    if (read_credits > 0) begin
      read_credits--;
      id_busy[id] = 1;
      outstanding_reads++;
      reads_issued++;
    end
    return 1;
  endfunction

  function automatic bit issue_write(addr_t address, logic [4:0] bad_lanes, int delay, bit force_it, output logic [63:0] word);
    int low = cycle + (delay > 0 ? delay : data_delay_min);
    int high = cycle + (delay > 0 ? delay : data_delay_max);
    int start;
    beat_t beat0;
    beat_t beat1;
    logic [39:0] crc;
    if (write_credits == 0 && !force_it)
      return 0;
    start = find_data_slot(low, high);
    if (start < 0)
      return 0;
    make_burst(bad_lanes, beat0, beat1, crc);
    plan_data(start, 0, beat0, beat1, crc, 1);
    word = command_word(OP_WRITE, CONFIRM_NONE, 8'($urandom), address);
    if (write_credits > 0) begin
      write_credits--;
      writes_issued++;
    end
    return 1;
  endfunction

  function automatic bit try_item(output logic [63:0] word, inout bit allow_confirm);
    item_t item;
    if (items.size() == 0)
      return 0;
    item = items[0];
    if (item.at >= 0 && item.at != cycle) begin
      if (item.at < cycle) begin
        tb_fail($sformatf("bench host could not send its command timed for cycle %0d", item.at));
        void'(items.pop_front());
      end
      return 0;
    end
    case (item.kind)
      ITEM_GAP: begin
        if (gap_left == 0)
          gap_left = item.value;
        gap_left--;
        if (gap_left <= 0) begin
          gap_left = 0;
          void'(items.pop_front());
        end
        return 0;
      end
      ITEM_LONE, ITEM_EXTRA: begin
        int start = cycle + 2;
        beat_t beat0;
        beat_t beat1;
        logic [39:0] crc;
        while (!(data_slot_free(start) && data_slot_free(start + 2)))
          start++;
        make_burst(item.bad_lanes, beat0, beat1, crc);
        plan_data(start, item.kind == ITEM_LONE, beat0, beat1, crc, 0);
        void'(items.pop_front());
        return 0;
      end
      ITEM_READ: begin
        if (!issue_read(item.address, item.forced, word, item.value - 1))
          return 0;
        allow_confirm = !item.forced;
      end
      ITEM_WRITE: begin
        if (!issue_write(item.address, item.bad_lanes, item.value, item.forced, word))
          return 0;
        allow_confirm = !item.forced;
      end
      ITEM_FLUSH: begin
        if (flush_credits == 0 && !item.forced)
          return 0;
        word = command_word(OP_FLUSH, CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom}));
        if (flush_credits > 0) begin
          flush_credits--;
          flushes_issued++;
        end
        allow_confirm = !item.forced;
      end
      ITEM_SEND: begin
        word = command_word(OP_SEND, CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom}));
        if (cycle - last_send >= 2 && sent_count < bursts.size() && bursts[sent_count].seen < cycle)
          commit_send();
        allow_confirm = 0;
      end
      ITEM_RAW: begin
        word = item.raw;
        allow_confirm = 0;
      end
      ITEM_CONFIRM: begin
        word = command_word(item.forced ? OP_SEND : OP_NOP, 2'(item.value), 8'($urandom), addr_t'({$urandom, $urandom}));
        if (item.raw != 0) begin
          word = item.raw;
          word[5:4] = 2'(item.value);
        end
        if (first_delivered())
          commit_confirm(2'(item.value));
        if (item.forced && cycle - last_send >= 2 && sent_count < bursts.size() && bursts[sent_count].seen < cycle)
          commit_send();
        allow_confirm = 0;
      end
      default: ;
    endcase
    void'(items.pop_front());
    return 1;
  endfunction

  // A pending SEND blocks new WRITEs, so that write data cannot take every slot of the DRAM bus.
  function automatic bit try_auto(output logic [63:0] word, input bit send_waiting);
    int total;
    int pick;
    bit can_read = auto_reads > 0 && read_credits > 0;
    bit can_write = auto_writes > 0 && write_credits > 0 && !(single_bus && send_waiting);
    bit can_flush = auto_flushes > 0 && flush_credits > 0;
    if (items.size() > 0 && items[0].kind != ITEM_GAP)
      return 0;
    if (random_range(1, 100) > command_pct)
      return 0;
    total = (can_read ? read_weight : 0) + (can_write ? write_weight : 0) + (can_flush ? flush_weight : 0);
    if (total == 0)
      return 0;
    pick = random_range(1, total);
    if (can_read && pick <= read_weight) begin
      if (!issue_read(random_address(), 0, word))
        return 0;
      auto_reads--;
      return 1;
    end
    if (can_read)
      pick -= read_weight;
    if (can_write && pick <= write_weight) begin
      logic [4:0] bad_lanes = 0;
      if (random_range(1, 100) <= crc_error_pct)
        bad_lanes = 5'(random_range(1, 31));
      if (!issue_write(random_address(), bad_lanes, 0, 0, word))
        return 0;
      auto_writes--;
      return 1;
    end
    if (can_flush) begin
      word = command_word(OP_FLUSH, CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom}));
      flush_credits--;
      flushes_issued++;
      auto_flushes--;
      return 1;
    end
    return 0;
  endfunction

endmodule
