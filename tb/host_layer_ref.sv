`timescale 1ns/1ps
package host_layer_ref_pkg;
  import host_layer_tb_pkg::*;

  // Values of the clk domain pins in one cycle, as sampled at its rising edge.
  typedef struct {
    logic         rst_n;
    logic         phy_cmd_valid;
    logic [63:0]  phy_cmd;
    logic         phy_ready;
    logic         phy_resp_valid;
    logic [15:0]  phy_resp;
    logic         phy_wrdata_valid;
    logic [319:0] phy_wrdata;
    logic [39:0]  phy_wrcrc;
    logic         phy_rddata_valid;
    logic [319:0] phy_rddata;
    logic [39:0]  phy_rdcrc;
    logic         phy_rddata_poison;
    logic         media_req_valid;
    logic         media_req_ready;
    logic         media_req_write;
    logic [6:0]   media_req_tag;
    logic [39:0]  media_req_addr;
    logic         media_req_poison;
    logic         media_req_last;
    logic [319:0] media_req_data;
    logic         media_rsp_valid;
    logic         media_rsp_ready;
    logic         media_rsp_write;
    logic [6:0]   media_rsp_tag;
    logic         media_rsp_last;
    logic         media_rsp_poison;
    logic [319:0] media_rsp_data;
    logic         scan_mode;
    logic [7:0]   scan_out;
  } clk_pins_t;

  typedef class err_group;

  class write_rec;
    int       serial;
    addr_t    address;
    int       command_cycle;
    bit       refused;          // taken without a credit, holds a data slot only
    bit       has_data;
    int       data_cycle;
    beat_t    beat0;
    beat_t    beat1;
    logic [4:0] crc_lanes;
    bit       poison;
    bit       drop_expected;    // uncorrectable write table word
    bit       sent;
    int       sent_cycle;
    int       entry = -1;
    bit       completed;
    int       completion_cycle;
    write_rec previous;         // earlier write to the same address
    beat_t    before0;
    beat_t    before1;
    bit       before_poison;
    bit       word_flipped;     // single-bit error planted in its table word before it was sent
    err_group table_group;
  endclass

  class read_rec;
    int       serial;
    logic [7:0] read_id;
    addr_t    address;
    int       command_cycle;
    write_rec source;           // last earlier write to the address, if any
    beat_t    base0;
    beat_t    base1;
    bit       table_double;     // uncorrectable read tag word
    bit       drop_at_issue;    // that word is read at issue, so the read never reaches media
    bit       requested;
    int       tag = -1;
    int       request_cycle;
    bit       beat0_taken;
    beat_t    data0;
    bit       poison0;
    bit       done;
    beat_t    data1;
    bit       poison1;
    int       done_cycle;
    bit       issue_dropped;
    int       drop_seen_cycle;
    bit       announced;
    int       announce_cycle;
    bit       poison;
    int       send_cycle;
    int       deliver_cycle;
    bit       late_reported;
    bit       tag_reissued;     // its tag went to media again before beat 1 was taken
    bit       word_flipped;     // single-bit error planted in its tag word after issue
    err_group table_group;
  endclass

  class err_event;
    int         code;
    int         tag_kind;       // 0 exact, 1 any, 2 one of two
    int         tag_a;
    int         tag_b;
    logic [4:0] lanes;
    write_rec   write_ref;      // tag is this write's entry
    int         cycle;
  endclass

  class err_group;
    err_event events[$];
    int       earliest;
    int       deadline;
    bit       optional;
    bit       late;
    int       rank;             // first deadline, which orders matching
  endclass

  class fence_rec;
    int       command_cycle;
    write_rec writes[$];
    bit       late_reported;
  endclass

  class beat_slot;
    int       cycle;
    read_rec  burst;
    int       beat;
    bit       cancelled;        // its SEND was cancelled by a later replay
  endclass

  class request_item;
    bit       is_write;
    read_rec  read;
    write_rec write;
  endclass

  class credit_item;
    int eligible;
    int deadline;
  endclass

  class host_layer_ref;

    // TIMING BOUNDS
    localparam int ERROR_WINDOW   = 8;
    localparam int ANNOUNCE_BOUND = 24;
    localparam int CREDIT_BOUND   = 24;
    localparam int FENCE_BOUND    = 24;
    localparam int DROP_BOUND     = 96;

    int cycle;
    bit judging;
    int reset_samples;
    bit in_reset;
    bit ready;
    int release_cycle;
    int reset_events;
    realtime ready_time;

    // CREDITS
    int write_credits;
    int read_credits;
    int flush_credits;
    int returned_write;
    int returned_read;
    int returned_flush;

    // WRITES
    write_rec   shadow[addr_t];
    beat_t      media_beat0[addr_t];
    beat_t      media_beat1[addr_t];
    bit         media_poison[addr_t];
    write_rec   data_wait[$];
    write_rec   since_flush[$];
    write_rec   entry_owner[WRITE_ENTRIES];
    write_rec   request_half;
    bit         request_half_poison;
    int         open_writes;
    credit_item credits_due[$];

    // READS
    read_rec  tag_owner[READ_TAGS];
    read_rec  awaiting;
    read_rec  completed[$];
    read_rec  optional_reads[$];
    read_rec  dropped_reads[$];
    int       reads_before_beat0;
    read_rec  announced[$];
    int       sent_count;
    int       last_send;
    beat_slot beats[$];
    int       late_send_cycle;
    int       held_tag;         // beat 0 taken with the read buffer full, tag busy until a clean confirm
    int       last_read_ready;
    bit [15:0] fill_history;    // bit i: a read beat was taken i+1 cycles ago

    // MEDIA REQUESTS
    request_item requests[$];
    clk_pins_t   previous;
    bit          have_previous;

    // FENCES
    fence_rec fences[$];
    int       last_fence_cycle;

    // WRITE DATA PAIRING
    bit    have_beat0;
    beat_t held_beat0;


    // ERROR LOG AND COUNTERS
    err_group groups[$];
    err_event log_q[$];
    bit       log_pop_uncertain;  // an ERROR_LOG read cut by reg_rst_n may have removed the head
    bit       overflow;
    int       corrected_low;
    int       corrected_high;
    int       uncorrected;
    int       crc_errors;
    int       protocol_errors;

    // REGISTERS
    bit irq_enable;                         // CONTROL[0], log interrupt
    bit irq_enable_uncertain;
    bit uncorrectable_irq_enable;           // CONTROL[1]
    bit uncorrectable_irq_enable_uncertain;
    bit inject_read;
    bit inject_write;
    bit inject_double;
    bit inject_double_uncertain;

    bit trace;                  // print every pin event

    // STATISTICS
    int serial;
    int reissue_count;
    int worst_send_latency;
    int bursts_sent;
    int reads_done;
    int writes_done;
    int fences_done;
    int fences_failed;
    int replays;
    int unexpected_media;
    int read_beat_cycles[$];
    int write_request_cycles[$];
    int reissued_ready_count;
    int confirms_refused;
    int cancelled_beats;
    int full_queue_reads;
    int held_beat0_cycles;
    int send_fill_count[2];     // bursts by SEND cycle parity with a fill inside their pipeline

    function new();
      cycle = 0;
      judging = 0;
      reset_samples = 0;
      in_reset = 0;
      ready = 0;
      release_cycle = 0;
      reset_events = 0;
      ready_time = 0;
      serial = 0;
      reissue_count = 0;
      worst_send_latency = 0;
      bursts_sent = 0;
      reads_done = 0;
      writes_done = 0;
      fences_done = 0;
      fences_failed = 0;
      replays = 0;
      unexpected_media = 0;
      reissued_ready_count = 0;
      confirms_refused = 0;
      cancelled_beats = 0;
      full_queue_reads = 0;
      held_beat0_cycles = 0;
      send_fill_count[0] = 0;
      send_fill_count[1] = 0;
      have_previous = 0;
      trace = $test$plusargs("trace");
      clear_state();
    endfunction

    function void note(string message);
      if (trace)
        $display("[%0d] %s", cycle, message);
    endfunction

    // Everything in flight and every register returns to its reset value.
    function void clear_state();
      write_credits = WRITE_CREDITS;
      read_credits = READ_CREDITS;
      flush_credits = FLUSH_CREDITS;
      returned_write = 0;
      returned_read = 0;
      returned_flush = 0;
      shadow.delete();
      data_wait.delete();
      since_flush.delete();
      for (int i = 0; i < WRITE_ENTRIES; i++)
        entry_owner[i] = null;
      request_half = null;
      request_half_poison = 0;
      open_writes = 0;
      credits_due.delete();
      for (int i = 0; i < READ_TAGS; i++)
        tag_owner[i] = null;
      awaiting = null;
      completed.delete();
      optional_reads.delete();
      dropped_reads.delete();
      reads_before_beat0 = 0;
      announced.delete();
      sent_count = 0;
      last_send = -100;
      beats.delete();
      late_send_cycle = -1;
      held_tag = -1;
      last_read_ready = -100;
      fill_history = '0;
      requests.delete();
      fences.delete();
      last_fence_cycle = -100;
      have_beat0 = 0;
      groups.delete();
      log_q.delete();
      log_pop_uncertain = 0;
      overflow = 0;
      corrected_low = 0;
      corrected_high = 0;
      uncorrected = 0;
      crc_errors = 0;
      protocol_errors = 0;
      irq_enable = 0;
      irq_enable_uncertain = 0;
      uncorrectable_irq_enable = 0;
      uncorrectable_irq_enable_uncertain = 0;
      inject_read = 0;
      inject_write = 0;
      inject_double = 0;
      inject_double_uncertain = 0;
    endfunction

    function bit clk_domain_in_reset();
      return in_reset || !ready;
    endfunction

    function bit idle();
      if (!ready || requests.size() != 0 || request_half != null || awaiting != null)
        return 0;
      if (completed.size() != 0 || optional_reads.size() != 0 || dropped_reads.size() != 0)
        return 0;
      if (announced.size() != 0 || beats.size() != 0 || data_wait.size() != 0 || fences.size() != 0)
        return 0;
      if (groups.size() != 0 || credits_due.size() != 0 || open_writes != 0 || reads_before_beat0 != 0 || have_beat0)
        return 0;
      return 1;
    endfunction

    function string describe_event(err_event e);
      return $sformatf("code %0d (event in cycle %0d)", e.code, e.cycle);
    endfunction

    // ERROR EXPECTATIONS
    function err_event new_event(int code, int tag_kind, int tag_a, int tag_b);
      err_event e = new;
      e.code = code;
      e.tag_kind = tag_kind;
      e.tag_a = tag_a;
      e.tag_b = tag_b;
      e.lanes = 5'd0;
      e.write_ref = null;
      e.cycle = cycle;
      return e;
    endfunction

    function err_group add_group(err_event events[$], int earliest, int deadline, bit optional);
      err_group g = new;
      g.events = events;
      g.earliest = earliest;
      g.deadline = deadline;
      g.rank = deadline;
      g.optional = optional;
      groups.push_back(g);
      return g;
    endfunction

    function err_group add_single(err_event e, int window, bit optional);
      err_event list[$];
      list.push_back(e);
      return add_group(list, cycle + 1, cycle + window, optional);
    endfunction

    // An error bit is matched to the eligible expectation with the earliest first deadline.
    function void error_bit_seen();
      int best = -1;
      err_group g;
      err_event lowest;
      for (int i = 0; i < groups.size(); i++)
        if (groups[i].earliest <= cycle && (best < 0 || groups[i].rank < groups[best].rank))
          best = i;
      check_count++;
      if (best < 0) begin
        tb_fail("phy_resp error bit with no error event pending");
        return;
      end
      g = groups[best];
      groups.delete(best);
      lowest = g.events[0];
      foreach (g.events[i]) begin
        if (g.events[i].code < lowest.code)
          lowest = g.events[i];
        case (g.events[i].code)
          ERR_CRC: crc_errors++;
          ERR_READ_TABLE, ERR_WRITE_TABLE: uncorrected++;
          default: protocol_errors++;
        endcase
      end
      if (log_q.size() < LOG_DEPTH)
        log_q.push_back(lowest);
      else
        overflow = 1;
      if (g.events.size() > 1)
        overflow = 1;
    endfunction

    function void expire_groups();
      for (int i = 0; i < groups.size(); i++) begin
        if (groups[i].deadline < cycle) begin
          // A late error bit is still matched, so the log model stays in step after one report.
          if (!groups[i].optional) begin
            tb_fail($sformatf("no phy_resp error bit within %0d cycles for %s", groups[i].deadline - groups[i].events[0].cycle, describe_event(groups[i].events[0])));
            groups[i].optional = 1;
            groups[i].late = 1;
            groups[i].deadline = cycle + 64;
          end else begin
            if (groups[i].late)
              tb_fail($sformatf("no phy_resp error bit at all for %s", describe_event(groups[i].events[0])));
            groups.delete(i);
            i--;
          end
        end
      end
    endfunction

    // RESET
    function void enter_reset();
      in_reset = 1;
      ready = 0;
      reset_samples = 0;
      reset_events++;
      clear_state();
    endfunction

    function void check_forced_low(clk_pins_t p, string when);
      tb_check(p.phy_ready === 1'b0, {"phy_ready not low ", when});
      tb_check(p.phy_resp_valid === 1'b0, {"phy_resp_valid not low ", when});
      tb_check(p.phy_rddata_valid === 1'b0, {"phy_rddata_valid not low ", when});
      tb_check(p.media_req_valid === 1'b0, {"media_req_valid not low ", when});
      tb_check(p.media_rsp_ready === 1'b0, {"media_rsp_ready not low ", when});
    endfunction

    function void check_quiet_outputs(clk_pins_t p, string when);
      tb_check(p.phy_resp === 16'd0, $sformatf("phy_resp %h not zero %s", p.phy_resp, when));
      tb_check(p.phy_rddata === '0, {"phy_rddata not zero ", when});
      tb_check(p.phy_rdcrc === '0, {"phy_rdcrc not zero ", when});
    endfunction

    function void check_known(clk_pins_t p);
      tb_check(!$isunknown({p.phy_ready, p.phy_resp_valid, p.phy_resp, p.phy_rddata_valid, p.media_req_valid, p.media_rsp_ready}),
               "control output unknown after reset");
      tb_check(!$isunknown({p.phy_rddata, p.phy_rdcrc}), "read data output unknown after reset");
      if (p.media_req_valid === 1'b1)
        tb_check(!$isunknown({p.media_req_write, p.media_req_tag, p.media_req_addr, p.media_req_poison, p.media_req_last, p.media_req_data}),
                 "media request field unknown while media_req_valid is high");
      if (p.phy_rddata_valid === 1'b1)
        tb_check(!$isunknown(p.phy_rddata_poison), "phy_rddata_poison unknown with phy_rddata_valid");
    endfunction

    // PER CYCLE
    function void step(clk_pins_t p);
      cycle++;
      tb_cycle = cycle;
      if (p.rst_n !== 1'b1) begin
        if (!in_reset)
          enter_reset();
        reset_samples++;
        if (reset_samples >= 2)
          judging = 1;
        if (judging) begin
          check_forced_low(p, "while rst_n is asserted");
          // Flops clear at the first edge of the reset, so the data pins are judged from the second cycle.
          if (reset_samples >= 2) begin
            check_quiet_outputs(p, "in reset");
            check_known(p);
          end
        end
        have_previous = 0;
        return;
      end
      if (!judging)
        return;
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
      end
      check_known(p);
      if (!ready) begin
        // In scan mode the synchronizer passes rst_n straight through, which saves its two edges.
        int latest = (p.scan_mode === 1'b1) ? 1 : 3;
        if (p.phy_ready === 1'b1) begin
          tb_check(cycle - release_cycle == latest,
                   $sformatf("phy_ready rose %0d cycles after rst_n rose, expected %0d", cycle - release_cycle, latest));
          ready = 1;
          ready_time = $realtime;
          reset_events++;
        end else begin
          check_forced_low(p, "before phy_ready rises");
          check_quiet_outputs(p, "before phy_ready rises");
          if (cycle - release_cycle == latest + 1)
            tb_fail($sformatf("phy_ready did not rise %0d cycles after rst_n rose", latest));
          return;
        end
      end else if (p.phy_ready !== 1'b1) begin
        tb_fail("phy_ready fell while rst_n is high");
      end

      returned_write = 0;
      returned_read = 0;
      returned_flush = 0;
      if (trace)
        trace_pins(p);
      check_response(p);
      check_read_data(p);
      check_request_hold(p);
      note_held_beat0(p);
      if (p.media_req_valid === 1'b1 && p.media_req_ready === 1'b1)
        media_request(p);
      if (p.media_rsp_valid === 1'b1 && p.media_rsp_ready === 1'b1)
        media_response(p);
      write_data(p);
      if (p.phy_cmd_valid === 1'b1)
        command(p.phy_cmd);
      write_credits += returned_write;
      read_credits += returned_read;
      flush_credits += returned_flush;
      liveness();
      fill_history = {fill_history[14:0], p.media_rsp_valid === 1'b1 && p.media_rsp_ready === 1'b1 && p.media_rsp_write !== 1'b1};
      previous = p;
      have_previous = 1;
    endfunction

    function void trace_pins(clk_pins_t p);
      if (p.phy_cmd_valid === 1'b1)
        note($sformatf("command op %0d confirm %0d id %0d address %h", p.phy_cmd[2:0], p.phy_cmd[5:4], p.phy_cmd[15:8], p.phy_cmd[55:16]));
      if (p.phy_resp_valid === 1'b1)
        note($sformatf("response %h", p.phy_resp));
      if (p.phy_wrdata_valid === 1'b1)
        note("write data beat");
      if (p.phy_rddata_valid === 1'b1)
        note($sformatf("read data beat, poison %0d, crc %h", p.phy_rddata_poison, p.phy_rdcrc));
      if (p.media_req_valid === 1'b1 && p.media_req_ready === 1'b1)
        note($sformatf("media request write %0d tag %0d address %h last %0d poison %0d", p.media_req_write, p.media_req_tag, p.media_req_addr, p.media_req_last, p.media_req_poison));
      if (p.media_rsp_valid === 1'b1 && p.media_rsp_ready === 1'b1)
        note($sformatf("media response write %0d tag %0d last %0d poison %0d", p.media_rsp_write, p.media_rsp_tag, p.media_rsp_last, p.media_rsp_poison));
    endfunction

    // RESPONSE WORD
    function void check_response(clk_pins_t p);
      logic [15:0] r = p.phy_resp;
      if (p.phy_resp_valid !== 1'b1) begin
        tb_check(r === 16'd0, $sformatf("phy_resp %h not zero while phy_resp_valid is low", r));
        return;
      end
      tb_check(r[14:0] != 15'd0, "phy_resp_valid high with no event in phy_resp");
      tb_check(r[15] === 1'b0, "phy_resp reserved bit 15 set");
      tb_check(!(r[12] && r[13]), "fence_done and fence_failed both set");
      tb_check(r[0] || r[9:1] == 9'd0, $sformatf("read_poison or read_id set without read_ready in phy_resp %h", r));
      if (r[0])
        read_ready(r[9:2], r[1]);
      if (r[11:10] != 2'd0)
        credits_returned(r[11:10]);
      if (r[12] || r[13])
        fence_completed(r[13]);
      if (r[14])
        error_bit_seen();
    endfunction

    function void read_ready(logic [7:0] read_id, bit poison);
      read_rec r = null;
      int position = -1;
      bit expected_poison;
      foreach (completed[i])
        if (completed[i].read_id == read_id) begin
          position = i;
          break;
        end
      if (position >= 0) begin
        r = completed[position];
        tb_check(position == 0, $sformatf("read_ready for ID %0d ahead of ID %0d, whose media response was taken earlier",
                                          read_id, completed[0].read_id));
        completed.delete(position);
      end else begin
        foreach (dropped_reads[i])
          if (dropped_reads[i].read_id == read_id) begin
            r = dropped_reads[i];
            dropped_reads.delete(i);
            break;
          end
        if (r == null)
          foreach (optional_reads[i])
            if (optional_reads[i].read_id == read_id) begin
              r = optional_reads[i];
              optional_reads.delete(i);
              foreach (requests[j])
                if (requests[j].read == r) begin
                  requests.delete(j);
                  break;
                end
              r.issue_dropped = 1;
              reads_before_beat0--;
              break;
            end
      end
      check_count++;
      if (r == null) begin
        tb_fail($sformatf("read_ready for ID %0d with no completed read of that ID", read_id));
        return;
      end
      if (r.issue_dropped) begin
        r.data0 = '0;
        r.data1 = '0;
        expected_poison = 1;
      end else begin
        expected_poison = r.poison0 | r.poison1 | r.table_double;
      end
      tb_check(poison == expected_poison, $sformatf("read_ready for ID %0d (address %h) read_poison %0d, expected %0d",
                                                    read_id, r.address, poison, expected_poison));
      r.poison = expected_poison;
      r.announced = 1;
      r.announce_cycle = cycle;
      last_read_ready = cycle;
      if (r.tag_reissued)
        reissued_ready_count++;
      if (r.table_group != null)
        if (r.table_group.deadline > cycle + 8) begin
          r.table_group.deadline = cycle + 8;
          r.table_group.rank = cycle + 8;
        end
      announced.push_back(r);
      returned_read++;
      reads_done++;
    endfunction

    function void credits_returned(int count);
      for (int n = 0; n < count; n++) begin
        int best = -1;
        for (int i = 0; i < credits_due.size(); i++)
          if (credits_due[i].eligible <= cycle && (best < 0 || credits_due[i].deadline < credits_due[best].deadline))
            best = i;
        check_count++;
        if (best < 0) begin
          tb_fail($sformatf("write_credits returns %0d, but only %0d write entries were freed", count, n));
          return;
        end
        credits_due.delete(best);
        returned_write++;
      end
    endfunction

    function void fence_completed(bit failed);
      fence_rec f;
      bit expected_failed = 0;
      check_count++;
      if (fences.size() == 0) begin
        tb_fail("fence completion with no FLUSH outstanding");
        return;
      end
      f = fences.pop_front();
      tb_check(cycle > f.command_cycle + 1, "fence completed too early after its FLUSH");
      foreach (f.writes[i]) begin
        write_rec w = f.writes[i];
        if (w.drop_expected) begin
          tb_check(w.has_data && w.data_cycle < cycle,
                   $sformatf("fence completed before the data of dropped write to %h arrived", w.address));
          expected_failed = 1;
        end else begin
          tb_check(w.completed && w.completion_cycle < cycle,
                   $sformatf("fence (FLUSH in cycle %0d) completed before write to %h was persistent", f.command_cycle, w.address));
          if (w.poison)
            expected_failed = 1;
        end
      end
      tb_check(failed == expected_failed, $sformatf("fence (FLUSH in cycle %0d) reported %s, expected %s", f.command_cycle,
                                                    failed ? "failed" : "done", expected_failed ? "failed" : "done"));
      last_fence_cycle = cycle;
      returned_flush++;
      if (failed)
        fences_failed++;
      else
        fences_done++;
    endfunction

    // READ DATA PINS
    function bit beat_due();
      if (beats.size() == 0)
        return 0;
      return beats[0].cycle == cycle;
    endfunction

    function void check_read_data(clk_pins_t p);
      if (beat_due()) begin
        beat_slot slot = beats.pop_front();
        read_rec r = slot.burst;
        beat_t expected_data = (slot.beat == 0) ? r.data0 : r.data1;
        logic [39:0] expected_crc = (slot.beat == 1) ? burst_crc(r.data0, r.data1) : 40'd0;
        if (p.phy_rddata_valid !== 1'b1) begin
          tb_fail($sformatf("beat %0d of read ID %0d (SEND in cycle %0d) not on phy_rddata %0d cycles after the SEND",
                            slot.beat, r.read_id, r.send_cycle, cycle - r.send_cycle));
          if (slot.beat == 0 && late_send_cycle < 0)
            late_send_cycle = r.send_cycle;
          return;
        end
        tb_check(p.phy_rddata === expected_data, $sformatf("phy_rddata beat %0d of read ID %0d (address %h) differs", slot.beat, r.read_id, r.address));
        tb_check(p.phy_rdcrc === expected_crc, $sformatf("phy_rdcrc %h on beat %0d of read ID %0d, expected %h", p.phy_rdcrc, slot.beat, r.read_id, expected_crc));
        tb_check(p.phy_rddata_poison === r.poison, $sformatf("phy_rddata_poison %0d on beat %0d of read ID %0d, expected %0d", p.phy_rddata_poison, slot.beat, r.read_id, r.poison));
        if (slot.cancelled)
          cancelled_beats++;
        if (slot.beat == 0) begin
          if (fill_history[4:0] != 5'd0)
            send_fill_count[r.send_cycle % 2]++;
          if (cycle - r.send_cycle > worst_send_latency)
            worst_send_latency = cycle - r.send_cycle;
          read_beat_cycles.push_back(cycle);
          bursts_sent++;
        end
      end else begin
        if (p.phy_rddata_valid !== 1'b0) begin
          tb_fail("phy_rddata_valid high with no burst due");
          if (late_send_cycle >= 0) begin
            if (cycle - late_send_cycle > worst_send_latency)
              worst_send_latency = cycle - late_send_cycle;
            late_send_cycle = -1;
          end
        end
        tb_check(p.phy_rddata === '0, "phy_rddata not zero while phy_rddata_valid is low");
        tb_check(p.phy_rddata_poison === 1'b0, "phy_rddata_poison high while phy_rddata_valid is low");
        tb_check(p.phy_rdcrc === '0, "phy_rdcrc not zero outside beat 1");
      end
    endfunction

    // MEDIA REQUESTS
    function void check_request_hold(clk_pins_t p);
      if (!have_previous || previous.media_req_valid !== 1'b1 || previous.media_req_ready === 1'b1)
        return;
      tb_check(p.media_req_valid === 1'b1, "media_req_valid dropped before the transfer was taken");
      if (p.media_req_valid === 1'b1)
        tb_check({p.media_req_write, p.media_req_tag, p.media_req_addr, p.media_req_poison, p.media_req_last, p.media_req_data} ===
                 {previous.media_req_write, previous.media_req_tag, previous.media_req_addr, previous.media_req_poison,
                  previous.media_req_last, previous.media_req_data},
                 "media request fields changed while the transfer waited for media_req_ready");
    endfunction

    function bit request_matches(request_item item, clk_pins_t p);
      if (item.is_write)
        return p.media_req_write === 1'b1 && p.media_req_addr === item.write.address;
      return p.media_req_write === 1'b0 && p.media_req_addr === item.read.address;
    endfunction

    function void media_request(clk_pins_t p);
      request_item item;
      check_count++;
      if (request_half != null) begin
        write_rec w = request_half;
        request_half = null;
        if (p.media_req_write !== 1'b1 || p.media_req_tag !== 7'(w.entry) || p.media_req_addr !== w.address || p.media_req_last !== 1'b1) begin
          tb_fail($sformatf("media request after beat 0 of the write to %h (entry %0d) is not its beat 1: write %0d tag %0d address %h last %0d",
                            w.address, w.entry, p.media_req_write, p.media_req_tag, p.media_req_addr, p.media_req_last));
          return;
        end
        tb_check(p.media_req_data === w.beat1, $sformatf("media_req_data beat 1 of the write to %h differs from the host's data", w.address));
        tb_check((request_half_poison | p.media_req_poison) == w.poison,
                 $sformatf("media_req_poison of the write to %h is %0d, expected %0d", w.address, request_half_poison | p.media_req_poison, w.poison));
        w.sent = 1;
        w.sent_cycle = cycle;
        entry_owner[w.entry] = w;
        media_beat0[w.address] = w.beat0;
        media_beat1[w.address] = w.beat1;
        media_poison[w.address] = w.poison;
        write_request_cycles.push_back(cycle);
        return;
      end
      while (head_skipped(p)) begin
        read_rec r = requests[0].read;
        requests.pop_front();
        foreach (optional_reads[i])
          if (optional_reads[i] == r) begin
            optional_reads.delete(i);
            break;
          end
        r.issue_dropped = 1;
        r.drop_seen_cycle = cycle;
        reads_before_beat0--;
        dropped_reads.push_back(r);
      end
      if (requests.size() == 0) begin
        tb_fail($sformatf("unexpected media request: write %0d tag %0d address %h", p.media_req_write, p.media_req_tag, p.media_req_addr));
        return;
      end
      item = requests.pop_front();
      if (!item.is_write) begin
        read_rec r = item.read;
        if (p.media_req_write !== 1'b0 || p.media_req_addr !== r.address) begin
          tb_fail($sformatf("media request out of command order: write %0d address %h, expected the read of %h (ID %0d)",
                            p.media_req_write, p.media_req_addr, r.address, r.read_id));
          return;
        end
        tb_check(p.media_req_last === 1'b1, "read request without media_req_last");
        tb_check(p.media_req_data === '0, "read request with nonzero media_req_data");
        tb_check(p.media_req_poison === 1'b0, "read request with media_req_poison");
        if (tag_owner[p.media_req_tag] != null) begin
          tb_fail($sformatf("read request uses tag %0d, still held by the read of %h", p.media_req_tag, tag_owner[p.media_req_tag].address));
          return;
        end
        if (held_tag == int'(p.media_req_tag)) begin
          tb_fail($sformatf("read request reuses tag %0d while its beat 0 waits in the block for a free read buffer entry", held_tag));
          return;
        end
        if (awaiting != null)
          if (awaiting.tag == int'(p.media_req_tag)) begin
            reissue_count++;
            awaiting.tag_reissued = 1;
          end
        if (r.drop_at_issue)
          tb_fail($sformatf("the read of %h (ID %0d) went to media with an uncorrectable tag word that its issue must find",
                            r.address, r.read_id));
        if (r.table_double)
          foreach (optional_reads[i])
            if (optional_reads[i] == r) begin
              optional_reads.delete(i);
              break;
            end
        r.requested = 1;
        r.tag = p.media_req_tag;
        r.request_cycle = cycle;
        tag_owner[r.tag] = r;
      end else begin
        write_rec w = item.write;
        if (p.media_req_write !== 1'b1 || p.media_req_addr !== w.address) begin
          tb_fail($sformatf("media request out of command order: write %0d address %h, expected the write of %h",
                            p.media_req_write, p.media_req_addr, w.address));
          return;
        end
        tb_check(w.has_data, $sformatf("write request for %h before its data arrived", w.address));
        tb_check(p.media_req_last === 1'b0, "write request beat 0 with media_req_last");
        tb_check(p.media_req_data === w.beat0, $sformatf("media_req_data beat 0 of the write to %h differs from the host's data", w.address));
        if (entry_owner[p.media_req_tag] != null)
          tb_fail($sformatf("write request uses entry %0d, still held by the write of %h", p.media_req_tag, entry_owner[p.media_req_tag].address));
        if (w.word_flipped) begin
          corrected_low++;
          corrected_high++;
        end
        w.entry = p.media_req_tag;
        request_half = w;
        request_half_poison = p.media_req_poison;
      end
    endfunction

    // MEDIA RESPONSES
    function void unexpected_response(clk_pins_t p, string what, bit optional);
      err_event e = new_event(ERR_MEDIA, 0, p.media_rsp_tag, 0);
      void'(add_single(e, ERROR_WINDOW, optional));
      unexpected_media++;
    endfunction

    function void media_response(clk_pins_t p);
      int tag = p.media_rsp_tag;
      check_count++;
      if (p.media_rsp_write === 1'b1) begin
        write_rec w = entry_owner[tag];
        credit_item c;
        if (w == null) begin
          unexpected_response(p, "write completion", 0);
          return;
        end
        entry_owner[tag] = null;
        w.completed = 1;
        w.completion_cycle = cycle;
        open_writes--;
        writes_done++;
        c = new;
        c.eligible = cycle + 1;
        c.deadline = cycle + CREDIT_BOUND;
        credits_due.push_back(c);
        return;
      end
      if (p.media_rsp_last !== 1'b1) begin
        read_rec r = tag_owner[tag];
        if (awaiting != null || r == null) begin
          unexpected_response(p, "read beat 0", 0);
          return;
        end
        if (entries_in_use() >= READ_ENTRIES && optional_reads.size() == 0 && dropped_reads.size() == 0)
          held_tag = tag;
        tag_owner[tag] = null;
        if (r.word_flipped) begin
          corrected_low++;
          corrected_high++;
        end
        r.beat0_taken = 1;
        r.data0 = p.media_rsp_data;
        r.poison0 = p.media_rsp_poison;
        reads_before_beat0--;
        awaiting = r;
        return;
      end
      if (awaiting == null) begin
        unexpected_response(p, "read beat 1", 0);
        return;
      end
      if (tag != awaiting.tag) begin
        tb_fail($sformatf("bench media model sent beat 1 of tag %0d while beat 1 of tag %0d was awaited", tag, awaiting.tag));
        return;
      end
      begin
        read_rec r = awaiting;
        beat_t predicted0;
        beat_t predicted1;
        awaiting = null;
        r.done = 1;
        r.data1 = p.media_rsp_data;
        r.poison1 = p.media_rsp_poison;
        r.done_cycle = cycle;
        completed.push_back(r);
        predict(r, predicted0, predicted1);
        tb_check({r.data1, r.data0} === {predicted1, predicted0},
                 $sformatf("media returned data for the read of %h (ID %0d) that does not follow host command order", r.address, r.read_id));
      end
    endfunction

    // The data a read must see: the last earlier write to its address in command order that reached media.
    function void predict(read_rec r, output beat_t beat0, output beat_t beat1);
      write_rec w = r.source;
      if (w == null) begin
        beat0 = r.base0;
        beat1 = r.base1;
        return;
      end
      while (w.drop_expected) begin
        if (w.previous == null) begin
          beat0 = w.before0;
          beat1 = w.before1;
          return;
        end
        w = w.previous;
      end
      beat0 = w.beat0;
      beat1 = w.beat1;
    endfunction

    function void current_value(addr_t address, output beat_t beat0, output beat_t beat1, output bit poison);
      if (media_beat0.exists(address)) begin
        beat0 = media_beat0[address];
        beat1 = media_beat1[address];
        poison = media_poison[address];
      end else begin
        beat0 = initial_beat(address, 0);
        beat1 = initial_beat(address, 1);
        poison = 0;
      end
    endfunction

    // WRITE DATA
    function void write_data(clk_pins_t p);
      if (p.phy_wrdata_valid === 1'b1) begin
        if (!have_beat0) begin
          have_beat0 = 1;
          held_beat0 = p.phy_wrdata;
          return;
        end
        have_beat0 = 0;
        if (data_wait.size() == 0) begin
          void'(add_single(new_event(ERR_WRDATA, 1, 0, 0), ERROR_WINDOW, 0));
          return;
        end
        begin
          write_rec w = data_wait.pop_front();
          logic [39:0] crc = burst_crc(held_beat0, p.phy_wrdata);
          w.data_cycle = cycle;
          if (w.refused)
            return;
          w.beat0 = held_beat0;
          w.beat1 = p.phy_wrdata;
          w.has_data = 1;
          for (int lane = 0; lane < 5; lane++)
            w.crc_lanes[lane] = crc[8*lane +: 8] !== p.phy_wrcrc[8*lane +: 8];
          w.poison = w.crc_lanes != 5'd0;
          if (w.poison) begin
            err_event e = new_event(ERR_CRC, 0, 0, 0);
            e.lanes = w.crc_lanes;
            e.write_ref = w;
            void'(add_single(e, ERROR_WINDOW, 0));
          end
          if (w.drop_expected) begin
            credit_item c = new;
            c.eligible = cycle + 1;
            c.deadline = cycle + DROP_BOUND;
            credits_due.push_back(c);
            open_writes--;
            if (w.table_group != null) begin
              w.table_group.deadline = cycle + DROP_BOUND;
              w.table_group.rank = cycle + DROP_BOUND;
            end
          end
        end
      end else if (have_beat0) begin
        // A lone beat 0 is only known in the cycle after it.
        have_beat0 = 0;
        void'(add_single(new_event(ERR_WRDATA, 1, 0, 0), ERROR_WINDOW, 0));
      end
    endfunction

    // Buffer entries from beat 0 stored to the clean confirm
    function int entries_in_use();
      return announced.size() + completed.size() + (awaiting != null ? 1 : 0);
    endfunction

    // A read beat 0 offered or taken with every buffer entry in use while READs wait for a tag
    function void note_held_beat0(clk_pins_t p);
      if (p.media_rsp_valid !== 1'b1 || p.media_rsp_write === 1'b1 || p.media_rsp_last === 1'b1)
        return;
      if (entries_in_use() >= READ_ENTRIES && reads_before_beat0 > READ_TAGS)
        held_beat0_cycles++;
    endfunction

    // COMMANDS
    // Queue elements are tested in nested steps, since the simulator may evaluate both sides of ||.
    function bit first_delivered();
      if (sent_count == 0)
        return 0;
      return announced[0].deliver_cycle < cycle;
    endfunction

    function bit sendable();
      if (sent_count >= announced.size())
        return 0;
      return announced[sent_count].announce_cycle < cycle;
    endfunction

    function bit head_skipped(clk_pins_t p);
      if (requests.size() == 0)
        return 0;
      if (requests[0].is_write || !requests[0].read.table_double)
        return 0;
      return !request_matches(requests[0], p);
    endfunction

    function void command(logic [63:0] word);
      logic [2:0] opcode = word[2:0];
      logic [1:0] confirm = word[5:4];
      err_event events[$];
      if (confirm != CONFIRM_NONE) begin
        if (confirm == CONFIRM_RESERVED || !first_delivered()) begin
          events.push_back(new_event(ERR_CONFIRM, 1, 0, 0));
          confirms_refused++;
        end else if (confirm == CONFIRM_CLEAN) begin
          void'(announced.pop_front());
          sent_count--;
          held_tag = -1;
        end else begin
          sent_count = 0;
          replays++;
          foreach (beats[i])
            beats[i].cancelled = 1;
        end
      end
      case (opcode)
        OP_NOP: ;
        OP_READ: begin
          if (read_credits == 0)
            events.push_back(new_event(ERR_CREDIT, 2, 0, word[15:8]));
          else
            accept_read(word[15:8], word[55:16]);
        end
        OP_WRITE: begin
          if (write_credits == 0) begin
            write_rec w = new;
            w.refused = 1;
            w.address = word[55:16];
            w.command_cycle = cycle;
            data_wait.push_back(w);
            events.push_back(new_event(ERR_CREDIT, 0, 0, 0));
          end else begin
            accept_write(word[55:16]);
          end
        end
        OP_SEND: begin
          if (cycle - last_send < 2 || !sendable())
            events.push_back(new_event(ERR_SEND, 0, 0, 0));
          else
            accept_send();
        end
        OP_FLUSH: begin
          if (flush_credits == 0) begin
            events.push_back(new_event(ERR_CREDIT, 0, 0, 0));
          end else begin
            fence_rec f = new;
            flush_credits--;
            f.command_cycle = cycle;
            f.writes = since_flush;
            since_flush.delete();
            fences.push_back(f);
          end
        end
        default: events.push_back(new_event(ERR_OPCODE, 2, 0, word[15:8]));
      endcase
      if (events.size() > 0)
        void'(add_group(events, cycle + 1, cycle + ERROR_WINDOW, 0));
    endfunction

    function void accept_read(logic [7:0] read_id, addr_t address);
      read_rec r = new;
      request_item item = new;
      bit poison;
      read_credits--;
      r.serial = serial++;
      r.read_id = read_id;
      r.address = address;
      r.command_cycle = cycle;
      if (shadow.exists(address))
        r.source = shadow[address];
      else
        current_value(address, r.base0, r.base1, poison);
      // A READ that takes a free tag at once has its word read at issue and at beat 0. One
      // that waited may skip the read at issue. Two tags of margin cover the cycle that a
      // freed tag takes to reach the pool.
      if (inject_read) begin
        bit at_once = reads_before_beat0 <= READ_TAGS - 2 && held_tag < 0;
        inject_read = 0;
        if (inject_double) begin
          r.table_double = 1;
          r.drop_at_issue = at_once;
          optional_reads.push_back(r);
          r.table_group = add_single(new_event(ERR_READ_TABLE, 1, 0, 0), 1000000, 0);
          inject_double_uncertain = 1;
        end else begin
          corrected_low += at_once ? 2 : 1;
          corrected_high += 2;
        end
      end
      item.is_write = 0;
      item.read = r;
      requests.push_back(item);
      reads_before_beat0++;
      if (last_read_ready == cycle - 1 && reads_before_beat0 == READ_CREDITS)
        full_queue_reads++;
    endfunction

    function void accept_write(addr_t address);
      write_rec w = new;
      write_credits--;
      w.serial = serial++;
      w.address = address;
      w.command_cycle = cycle;
      if (shadow.exists(address))
        w.previous = shadow[address];
      else
        current_value(address, w.before0, w.before1, w.before_poison);
      if (inject_write) begin
        inject_write = 0;
        if (inject_double) begin
          w.drop_expected = 1;
          w.table_group = add_single(new_event(ERR_WRITE_TABLE, 1, 0, 0), 1000000, 0);
          inject_double_uncertain = 1;
        end else begin
          corrected_low += 1;
          corrected_high += 1;
        end
      end
      shadow[address] = w;
      data_wait.push_back(w);
      since_flush.push_back(w);
      open_writes++;
      if (!w.drop_expected) begin
        request_item item = new;
        item.is_write = 1;
        item.write = w;
        requests.push_back(item);
      end
    endfunction

    function void accept_send();
      read_rec r = announced[sent_count];
      beat_slot slot0 = new;
      beat_slot slot1 = new;
      sent_count++;
      last_send = cycle;
      r.send_cycle = cycle;
      r.deliver_cycle = cycle + SEND_LATENCY + 1;
      slot0.cycle = cycle + SEND_LATENCY;
      slot0.burst = r;
      slot0.beat = 0;
      slot1.cycle = cycle + SEND_LATENCY + 1;
      slot1.burst = r;
      slot1.beat = 1;
      beats.push_back(slot0);
      beats.push_back(slot1);
    endfunction

    // TABLE WORDS CHANGED BY THE TESTBENCH
    // The word of a read that has gone to media is read once more, at beat 0 of its response.
    function bit flip_read_tag_word(int tag);
      read_rec r = tag_owner[tag];
      if (r == null)
        return 0;
      r.word_flipped = 1;
      return 1;
    endfunction

    // The word of a write that waits for its data is read once, when the write is sent.
    function bit flip_write_table_word();
      write_rec w;
      if (data_wait.size() != 1)
        return 0;
      w = data_wait[0];
      if (w.refused || w.drop_expected)
        return 0;
      w.word_flipped = 1;
      return 1;
    endfunction

    // LIVENESS
    function void liveness();
      expire_groups();
      if (completed.size() > 0) begin
        if (!completed[0].late_reported && cycle > completed[0].done_cycle + ANNOUNCE_BOUND) begin
          completed[0].late_reported = 1;
          tb_fail($sformatf("no read_ready for ID %0d %0d cycles after its media response", completed[0].read_id, ANNOUNCE_BOUND));
        end
      end
      foreach (dropped_reads[i])
        if (!dropped_reads[i].late_reported && cycle > dropped_reads[i].drop_seen_cycle + DROP_BOUND) begin
          dropped_reads[i].late_reported = 1;
          tb_fail($sformatf("read ID %0d with an uncorrectable tag word was neither sent to media nor announced", dropped_reads[i].read_id));
        end
      for (int i = 0; i < credits_due.size(); i++)
        if (credits_due[i].deadline < cycle) begin
          tb_fail("write credit not returned in time after its entry was freed");
          credits_due.delete(i);
          i--;
        end
      if (fences.size() > 0)
        fence_liveness();
    endfunction

    function void fence_liveness();
      if (!fences[0].late_reported) begin
        int resolved = fences[0].command_cycle;
        bit all_resolved = 1;
        if (last_fence_cycle > resolved)
          resolved = last_fence_cycle;
        foreach (fences[0].writes[i]) begin
          write_rec w = fences[0].writes[i];
          if (w.drop_expected) begin
            if (!w.has_data)
              all_resolved = 0;
            else if (w.data_cycle + DROP_BOUND > resolved)
              resolved = w.data_cycle + DROP_BOUND;
          end else if (!w.completed) begin
            all_resolved = 0;
          end else if (w.completion_cycle > resolved) begin
            resolved = w.completion_cycle;
          end
        end
        if (all_resolved && cycle > resolved + FENCE_BOUND) begin
          fences[0].late_reported = 1;
          tb_fail($sformatf("fence of the FLUSH in cycle %0d did not complete within %0d cycles of its last write", fences[0].command_cycle, FENCE_BOUND));
        end
      end
    endfunction

    // REGISTERS
    // Fields of a register as (lsb, width), and the range each may show now.
    function int register_fields(logic [11:0] address, output int lsb[3], output int width[3], output int low[3], output int high[3]);
      int count = 0;
      for (int i = 0; i < 3; i++) begin
        lsb[i] = 0;
        width[i] = 0;
        low[i] = 0;
        high[i] = 0;
      end
      case (address)
        REG_ID: begin
          lsb[0] = 0; width[0] = 16; low[0] = ID_SIGNATURE; high[0] = ID_SIGNATURE;
          lsb[1] = 16; width[1] = 8; low[1] = READ_TAGS; high[1] = READ_TAGS;
          lsb[2] = 24; width[2] = 8; low[2] = ID_VERSION; high[2] = ID_VERSION;
          count = 3;
        end
        REG_CONTROL: begin
          lsb[0] = 0; width[0] = 1; low[0] = irq_enable; high[0] = irq_enable_uncertain ? 1 : irq_enable;
          if (irq_enable_uncertain) low[0] = 0;
          lsb[1] = 1; width[1] = 1; low[1] = uncorrectable_irq_enable;
          high[1] = uncorrectable_irq_enable_uncertain ? 1 : uncorrectable_irq_enable;
          if (uncorrectable_irq_enable_uncertain) low[1] = 0;
          lsb[2] = 2; width[2] = 30; low[2] = 0; high[2] = 0;
          count = 3;
        end
        REG_STATUS: begin
          lsb[0] = 0; width[0] = 5; low[0] = log_q.size() - log_pop_uncertain; high[0] = log_q.size() + groups.size();
          if (high[0] > LOG_DEPTH)
            high[0] = LOG_DEPTH;
          lsb[1] = 8; width[1] = 1; low[1] = overflow; high[1] = overflow || log_q.size() + groups.size() > LOG_DEPTH || multiple_pending();
          count = 2;
        end
        REG_INJECT: begin
          lsb[0] = 0; width[0] = 2; low[0] = {inject_write, inject_read}; high[0] = low[0];
          lsb[1] = 2; width[1] = 1; low[1] = inject_double; high[1] = inject_double;
          if (inject_double_uncertain) begin
            low[1] = 0;
            high[1] = 1;
          end
          count = 2;
        end
        REG_OCCUPANCY: begin
          int tags_held = reads_before_beat0 > READ_TAGS ? READ_TAGS : reads_before_beat0;
          lsb[0] = 0; width[0] = 8; low[0] = WRITE_ENTRIES - open_writes; high[0] = low[0];
          lsb[1] = 8; width[1] = 8; low[1] = READ_TAGS - tags_held; high[1] = low[1];
          lsb[2] = 16; width[2] = 4; low[2] = fences.size(); high[2] = low[2];
          count = 3;
        end
        REG_CORRECTED: begin
          lsb[0] = 0; width[0] = 16; low[0] = corrected_low; high[0] = corrected_high; count = 1;
        end
        REG_UNCORRECTED: begin
          lsb[0] = 0; width[0] = 16; low[0] = uncorrected; high[0] = uncorrected + pending_events(1); count = 1;
        end
        REG_CRC_ERRORS: begin
          lsb[0] = 0; width[0] = 16; low[0] = crc_errors; high[0] = crc_errors + pending_events(0); count = 1;
        end
        REG_PROTOCOL_ERRORS: begin
          lsb[0] = 0; width[0] = 16; low[0] = protocol_errors; high[0] = protocol_errors + pending_events(2); count = 1;
        end
        default: count = 0;
      endcase
      return count;
    endfunction

    // Events seen at the pins whose error bit is still to come may already be counted inside the block.
    function int pending_events(int kind);
      int count = 0;
      foreach (groups[i])
        foreach (groups[i].events[j]) begin
          int code = groups[i].events[j].code;
          if (kind == 0 && code == ERR_CRC)
            count++;
          else if (kind == 1 && (code == ERR_READ_TABLE || code == ERR_WRITE_TABLE))
            count++;
          else if (kind == 2 && !(code inside {ERR_CRC, ERR_READ_TABLE, ERR_WRITE_TABLE}))
            count++;
        end
      return count;
    endfunction

    function bit multiple_pending();
      foreach (groups[i])
        if (groups[i].events.size() > 1)
          return 1;
      return 0;
    endfunction

    function err_event log_head();
      if (log_q.size() == 0)
        return null;
      return log_q[0];
    endfunction

    function bit log_entry_matches(err_event e, logic [31:0] value, output string why);
      int tag = value[15:8];
      why = "";
      if (e == null) begin
        if (value !== 32'd0)
          why = "log empty, expected zero";
        return value === 32'd0;
      end
      if (value[3:0] != 4'(e.code)) begin
        why = $sformatf("code %0d, expected %0d", value[3:0], e.code);
        return 0;
      end
      if (value[20:16] != e.lanes) begin
        why = $sformatf("lane mask %b, expected %b", value[20:16], e.lanes);
        return 0;
      end
      if (e.write_ref != null) begin
        if (e.write_ref.entry >= 0 && tag != e.write_ref.entry) begin
          why = $sformatf("tag %0d, expected write entry %0d", tag, e.write_ref.entry);
          return 0;
        end
      end else if (e.tag_kind == 0 && tag != e.tag_a) begin
        why = $sformatf("tag %0d, expected %0d", tag, e.tag_a);
        return 0;
      end else if (e.tag_kind == 2 && tag != e.tag_a && tag != e.tag_b) begin
        why = $sformatf("tag %0d, expected %0d or %0d", tag, e.tag_a, e.tag_b);
        return 0;
      end
      return 1;
    endfunction

    function void register_access_done(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata);
      if (write) begin
        case (address)
          REG_CONTROL: begin
            irq_enable = wdata[0];
            irq_enable_uncertain = 0;
            uncorrectable_irq_enable = wdata[1];
            uncorrectable_irq_enable_uncertain = 0;
          end
          REG_STATUS: if (wdata[8]) overflow = 0;
          REG_INJECT: begin
            inject_read = wdata[0];
            inject_write = wdata[1];
            inject_double = wdata[2];
            inject_double_uncertain = 0;
          end
          REG_CORRECTED: begin
            corrected_low = 0;
            corrected_high = 0;
          end
          REG_UNCORRECTED: uncorrected = 0;
          REG_CRC_ERRORS: crc_errors = 0;
          REG_PROTOCOL_ERRORS: protocol_errors = 0;
          default: ;
        endcase
      end else begin
        if (log_pop_uncertain && address == REG_STATUS) begin
          if (int'(rdata[4:0]) == log_q.size() - 1)
            void'(log_q.pop_front());
          log_pop_uncertain = 0;
        end
        case (address)
          REG_ERROR_LOG: if (log_q.size() > 0) void'(log_q.pop_front());
          REG_CORRECTED: if (int'(rdata[15:0]) >= corrected_low && int'(rdata[15:0]) <= corrected_high) begin
            corrected_low = rdata[15:0];
            corrected_high = rdata[15:0];
          end
          REG_CONTROL: begin
            if (irq_enable_uncertain) begin
              irq_enable = rdata[0];
              irq_enable_uncertain = 0;
            end
            if (uncorrectable_irq_enable_uncertain) begin
              uncorrectable_irq_enable = rdata[1];
              uncorrectable_irq_enable_uncertain = 0;
            end
          end
          default: ;
        endcase
      end
    endfunction

    // An access abandoned by reg_rst_n may still reach the clk domain once.
    function void register_access_abandoned(bit write, logic [11:0] address, logic [31:0] wdata);
      if (!write && address == REG_ERROR_LOG && log_q.size() > 0)
        log_pop_uncertain = 1;
      if (write && address == REG_CONTROL && wdata[0] != irq_enable) begin
        irq_enable = 0;
        irq_enable_uncertain = 1;
      end
      if (write && address == REG_CONTROL && wdata[1] != uncorrectable_irq_enable) begin
        uncorrectable_irq_enable = 0;
        uncorrectable_irq_enable_uncertain = 1;
      end
    endfunction

    // The log term follows the error bits, as it did in version 1. UNCORRECTED may count a table
    // event before its error bit, so the uncorrectable term is open while one is pending.
    function bit irq_expected(output bit certain);
      bit log_low = irq_enable && (log_q.size() > 0 || overflow);
      bit log_high = (irq_enable || irq_enable_uncertain) && (log_q.size() > 0 || overflow);
      bit enabled_high = uncorrectable_irq_enable || uncorrectable_irq_enable_uncertain;
      bit uncorrectable_low = uncorrectable_irq_enable && uncorrected != 0;
      bit uncorrectable_high = enabled_high && uncorrected + pending_events(1) != 0;
      certain = (log_low || uncorrectable_low) == (log_high || uncorrectable_high);
      return log_high || uncorrectable_high;
    endfunction

    function string irq_sources();
      return $sformatf("CONTROL %b%b, %0d log entries, overflow %0d, UNCORRECTED %0d",
                       uncorrectable_irq_enable, irq_enable, log_q.size(), overflow, uncorrected);
    endfunction

  endclass

endpackage
