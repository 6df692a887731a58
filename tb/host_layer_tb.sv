`timescale 1ns/1ps
module host_layer_tb;
  import host_layer_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  real  high_ns;
  real  low_ns;
  real  reset_offset_ns;
  logic clk = 0;
  logic clk_sample = 0;
  logic reg_clk = 0;
  logic reg_sample = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // PINS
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
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  bit           scan_noise = 1;

  string test_name = "workload";
  int    watchdog_cycles = 40000;

  initial begin
    int period_ps;
    int sample_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    sample_ps = (period_ps - period_ps / 2) / 2;
    reset_offset_ns = (sample_ps / 2) / 1000.0;
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(sample_ps / 1000.0);
      clk_sample = 1;
      #(low_ns - sample_ps / 1000.0);
      clk_sample = 0;
    end
  end

  // The register clock starts out of phase with clk, since the two are asynchronous.
  initial begin
    #3.217;
    forever begin
      reg_clk = 1;
      #5.0;
      reg_clk = 0;
      #2.5;
      reg_sample = 1;
      #2.5;
      reg_sample = 0;
    end
  end

  always @(negedge clk)
    scan_in = scan_noise ? 8'($urandom) : 8'd0;

  // DESIGN
  host_layer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .phy_cmd_valid     (phy_cmd_valid),
    .phy_cmd           (phy_cmd),
    .phy_ready         (phy_ready),
    .phy_resp_valid    (phy_resp_valid),
    .phy_resp          (phy_resp),
    .phy_wrdata_valid  (phy_wrdata_valid),
    .phy_wrdata        (phy_wrdata),
    .phy_wrcrc         (phy_wrcrc),
    .phy_rddata_valid  (phy_rddata_valid),
    .phy_rddata        (phy_rddata),
    .phy_rdcrc         (phy_rdcrc),
    .phy_rddata_poison (phy_rddata_poison),
    .media_req_valid   (media_req_valid),
    .media_req_ready   (media_req_ready),
    .media_req_write   (media_req_write),
    .media_req_tag     (media_req_tag),
    .media_req_addr    (media_req_addr),
    .media_req_poison  (media_req_poison),
    .media_req_last    (media_req_last),
    .media_req_data    (media_req_data),
    .media_rsp_valid   (media_rsp_valid),
    .media_rsp_ready   (media_rsp_ready),
    .media_rsp_write   (media_rsp_write),
    .media_rsp_tag     (media_rsp_tag),
    .media_rsp_last    (media_rsp_last),
    .media_rsp_poison  (media_rsp_poison),
    .media_rsp_data    (media_rsp_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // MODELS
  host_layer_host u_host (
    .clk              (clk),
    .sample           (clk_sample),
    .phy_ready        (phy_ready),
    .phy_resp_valid   (phy_resp_valid),
    .phy_resp         (phy_resp),
    .phy_cmd_valid    (phy_cmd_valid),
    .phy_cmd          (phy_cmd),
    .phy_wrdata_valid (phy_wrdata_valid),
    .phy_wrdata       (phy_wrdata),
    .phy_wrcrc        (phy_wrcrc)
  );

  host_layer_media u_media (
    .clk              (clk),
    .sample           (clk_sample),
    .rst_n            (rst_n),
    .media_req_valid  (media_req_valid),
    .media_req_ready  (media_req_ready),
    .media_req_write  (media_req_write),
    .media_req_tag    (media_req_tag),
    .media_req_addr   (media_req_addr),
    .media_req_poison (media_req_poison),
    .media_req_last   (media_req_last),
    .media_req_data   (media_req_data),
    .media_rsp_valid  (media_rsp_valid),
    .media_rsp_ready  (media_rsp_ready),
    .media_rsp_write  (media_rsp_write),
    .media_rsp_tag    (media_rsp_tag),
    .media_rsp_last   (media_rsp_last),
    .media_rsp_poison (media_rsp_poison),
    .media_rsp_data   (media_rsp_data)
  );

  host_layer_regport u_reg (
    .reg_clk   (reg_clk),
    .sample    (reg_sample),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  host_layer_scoreboard u_sb (
    .sample            (clk_sample),
    .reg_sample        (reg_sample),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .phy_cmd_valid     (phy_cmd_valid),
    .phy_cmd           (phy_cmd),
    .phy_ready         (phy_ready),
    .phy_resp_valid    (phy_resp_valid),
    .phy_resp          (phy_resp),
    .phy_wrdata_valid  (phy_wrdata_valid),
    .phy_wrdata        (phy_wrdata),
    .phy_wrcrc         (phy_wrcrc),
    .phy_rddata_valid  (phy_rddata_valid),
    .phy_rddata        (phy_rddata),
    .phy_rdcrc         (phy_rdcrc),
    .phy_rddata_poison (phy_rddata_poison),
    .media_req_valid   (media_req_valid),
    .media_req_ready   (media_req_ready),
    .media_req_write   (media_req_write),
    .media_req_tag     (media_req_tag),
    .media_req_addr    (media_req_addr),
    .media_req_poison  (media_req_poison),
    .media_req_last    (media_req_last),
    .media_req_data    (media_req_data),
    .media_rsp_valid   (media_rsp_valid),
    .media_rsp_ready   (media_rsp_ready),
    .media_rsp_write   (media_rsp_write),
    .media_rsp_tag     (media_rsp_tag),
    .media_rsp_last    (media_rsp_last),
    .media_rsp_poison  (media_rsp_poison),
    .media_rsp_data    (media_rsp_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .scan_mode         (scan_mode),
    .scan_out          (scan_out)
  );

  // EVENT CYCLES
  // Last cycle of each kind of event at the pins, in the bench models' count of cycles
  localparam int EVENT_COMPLETION = 0;
  localparam int EVENT_READ_BEAT1 = 1;
  localparam int EVENT_CREDIT     = 2;
  localparam int EVENT_READ_READY = 3;
  localparam int EVENT_FENCE      = 4;

  int event_seen[5] = '{-1, -1, -1, -1, -1};
  int write_completions = 0;    // taken since the last clk domain reset

  always @(posedge clk_sample)
    if (rst_n === 1'b1) begin
      if (media_rsp_valid === 1'b1 && media_rsp_ready === 1'b1) begin
        if (media_rsp_write === 1'b1) begin
          event_seen[EVENT_COMPLETION] = u_host.cycle;
          write_completions++;
        end else if (media_rsp_last === 1'b1)
          event_seen[EVENT_READ_BEAT1] = u_host.cycle;
      end
      if (phy_resp_valid === 1'b1) begin
        if (phy_resp[11:10] != 2'd0)
          event_seen[EVENT_CREDIT] = u_host.cycle;
        if (phy_resp[0])
          event_seen[EVENT_READ_READY] = u_host.cycle;
        if (phy_resp[12] || phy_resp[13])
          event_seen[EVENT_FENCE] = u_host.cycle;
      end
    end else begin
      write_completions = 0;
    end

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic release_clk_reset();
    @(negedge clk);
    #(reset_offset_ns);
    rst_n = 1;
  endtask

  task automatic assert_clk_reset();
    @(negedge clk);
    #(reset_offset_ns);
    rst_n = 0;
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (phy_ready !== 1'b1) begin
      @(posedge clk_sample);
      waited++;
      if (waited > limit) begin
        tb_fail("phy_ready never rose after reset");
        end_run();
      end
    end
  endtask

  task automatic check_forced_outputs_low(string when);
    tb_check({phy_ready, phy_resp_valid, phy_rddata_valid, media_req_valid, media_rsp_ready} === 5'd0,
             $sformatf("handshake outputs %b not low at once %s", {phy_ready, phy_resp_valid, phy_rddata_valid, media_req_valid, media_rsp_ready}, when));
  endtask

  function automatic bit all_idle();
    return u_sb.model.idle() && u_host.idle() && u_media.idle();
  endfunction

  task automatic dump_state();
    $display("state at cycle %0d: requests %0d, reads before beat 0 %0d, completed %0d, announced %0d (sent %0d), data waiting %0d, fences %0d, error groups %0d, credits due %0d, open writes %0d",
             u_sb.model.cycle, u_sb.model.requests.size(), u_sb.model.reads_before_beat0, u_sb.model.completed.size(),
             u_sb.model.announced.size(), u_sb.model.sent_count, u_sb.model.data_wait.size(), u_sb.model.fences.size(),
             u_sb.model.groups.size(), u_sb.model.credits_due.size(), u_sb.model.open_writes);
    $display("host: items %0d, auto %0d/%0d/%0d, bursts %0d (sent %0d), plans %0d, reads out %0d, credits %0d/%0d/%0d; media: pending %0d, state %0d",
             u_host.items.size(), u_host.auto_reads, u_host.auto_writes, u_host.auto_flushes, u_host.bursts.size(), u_host.sent_count,
             u_host.plans.size(), u_host.outstanding_reads, u_host.write_credits, u_host.read_credits, u_host.flush_credits,
             u_media.pending.size(), u_media.state);
  endtask

  task automatic wait_quiet(int limit, string where);
    int stable = 0;
    int waited = 0;
    while (stable < 16) begin
      @(posedge clk);
      waited++;
      stable = all_idle() ? stable + 1 : 0;
      if (waited > limit) begin
        tb_fail($sformatf("traffic did not drain within %0d cycles (%s)", limit, where));
        dump_state();
        end_run();
      end
    end
  endtask

  task automatic wait_items(int limit);
    int waited = 0;
    while (u_host.items.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        tb_fail("bench host could not issue its directed commands");
        dump_state();
        end_run();
      end
    end
  endtask

  task automatic wait_announced(int count, int limit);
    int waited = 0;
    while (u_host.announced_unsent() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        tb_fail($sformatf("%0d reads were not announced within %0d cycles", count, limit));
        dump_state();
        end_run();
      end
    end
  endtask

  // Bits of each register's fields. An ERROR_LOG word has the code, the named field and the lane mask.
  function automatic logic [31:0] register_field_bits(logic [11:0] address);
    case (address)
      REG_ID:              return 32'hFFFF_FFFF;
      REG_CONTROL:         return 32'h0000_0003;
      REG_STATUS:          return 32'h0000_011F;
      REG_ERROR_LOG:       return 32'h001F_FF0F;
      REG_INJECT:          return 32'h0000_0007;
      REG_OCCUPANCY:       return 32'h000F_FFFF;
      REG_CORRECTED,
      REG_UNCORRECTED,
      REG_CRC_ERRORS,
      REG_PROTOCOL_ERRORS: return 32'h0000_FFFF;
      default:             return 32'h0000_0000;
    endcase
  endfunction

  // The scoreboard judges the fields, and this read judges every other bit at 0.
  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    logic [31:0] stray_bits;
    u_reg.read(address, value);
    stray_bits = value & ~register_field_bits(address);
    tb_check(stray_bits === 32'd0, $sformatf("register %h bits outside the fields read %h, expected 0",
                                             address, stray_bits));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    u_reg.write(address, value);
  endtask

  task automatic reg_peek(logic [11:0] address);
    logic [31:0] value;
    register_read(address, value);
  endtask

  task automatic read_log(int count);
    for (int i = 0; i < count; i++)
      reg_peek(REG_ERROR_LOG);
  endtask

  task automatic read_counters();
    reg_peek(REG_STATUS);
    reg_peek(REG_CORRECTED);
    reg_peek(REG_UNCORRECTED);
    reg_peek(REG_CRC_ERRORS);
    reg_peek(REG_PROTOCOL_ERRORS);
    reg_peek(REG_OCCUPANCY);
  endtask

  task automatic clear_counters();
    register_write(REG_STATUS, 32'h100);
    register_write(REG_CORRECTED, $urandom);
    register_write(REG_UNCORRECTED, $urandom);
    register_write(REG_CRC_ERRORS, $urandom);
    register_write(REG_PROTOCOL_ERRORS, $urandom);
  endtask

  // Reserved opcodes spaced apart, so that each is logged in its own cycle.
  task automatic protocol_errors(int count);
    for (int i = 0; i < count; i++) begin
      u_host.raw(command_word(3'(random_range(5, 7)), CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom})));
      u_host.gap(10);
    end
    wait_items(20 * count + 100);
    cycles(12);
  endtask

  task automatic expect_irq(bit level);
    reg_cycles(20);
    tb_check(reg_irq === level, $sformatf("reg_irq %0d, expected %0d with %s", reg_irq, level, u_sb.model.irq_sources()));
  endtask

  // Samples reg_irq in every reg_clk cycle, from the bound on, while nothing moves it.
  task automatic expect_irq_held(bit level, int count, string why);
    int wrong = 0;
    reg_cycles(12);
    repeat (count) begin
      @(posedge reg_sample);
      if (reg_irq !== level)
        wrong++;
    end
    tb_check(wrong == 0, $sformatf("reg_irq left %0d in %0d of %0d reg_clk cycles %s", level, wrong, count, why));
  endtask

  // An uncorrectable word in the read tag table. The READ takes a free tag, so the word is
  // found at issue and the READ completes poisoned without going to media.
  task automatic uncorrectable_read(addr_t address);
    register_write(REG_INJECT, 32'h5);
    u_host.read(address);
    wait_quiet(800, "uncorrectable read tag word");
  endtask

  function automatic real interval(int cycles_seen[$], int first, int last);
    if (last >= cycles_seen.size() || last <= first) begin
      tb_fail($sformatf("measurement window %0d to %0d is beyond the %0d transfers seen", first, last, cycles_seen.size()));
      return 0.0;
    end
    return real'(cycles_seen[last] - cycles_seen[first]) / real'(last - first);
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", u_sb.model.cycle);
    if (u_sb.model.bursts_sent > 0) begin
      $display("FIGURE send_latency_cycles %0d", u_sb.model.worst_send_latency);
      tb_check(u_sb.model.worst_send_latency == SEND_LATENCY,
               $sformatf("worst SEND latency %0d cycles, the specification fixes it at %0d", u_sb.model.worst_send_latency, SEND_LATENCY));
    end
    $display("run %s: %0d checks, %0d bursts sent, %0d reads, %0d writes, %0d fences done, %0d failed, %0d register accesses, %0d errors",
             test_name, check_count, u_sb.model.bursts_sent, u_sb.model.reads_done, u_sb.model.writes_done,
             u_sb.model.fences_done, u_sb.model.fences_failed, u_reg.accesses, error_count);
    $display("host: %0d reads, %0d writes, %0d flushes, %0d sends, %0d replays, %0d bursts with a bad CRC; media: %0d reads, %0d writes, %0d stray responses; register port: %0d reads, %0d failed, %0d cut by reset",
             u_host.reads_issued, u_host.writes_issued, u_host.flushes_issued, u_host.sends_issued, u_host.replays_issued,
             u_host.crc_errors_sent, u_media.reads_taken, u_media.writes_taken, u_sb.model.unexpected_media,
             u_sb.register_reads, u_sb.register_errors_seen, u_reg.aborted_accesses);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    int  first;
    real read_rate;
    real write_rate;
    u_host.noise = 0;
    u_media.noise = 0;
    scan_noise = 0;

    // reads at media latency 255, all tags busy
    u_media.read_latency_min = 255;
    u_media.read_latency_max = 255;
    u_media.in_order = 1;
    u_host.react_min = 5;
    u_host.react_max = 5;
    u_host.confirm_min = 0;
    u_host.confirm_max = 1;
    u_host.address_base = 40'h10_0000;
    u_host.address_span = 8192;
    u_host.read_weight = 100;
    u_host.write_weight = 0;
    first = u_sb.model.read_beat_cycles.size();
    u_host.auto_reads = 700;
    wait_quiet(3000, "read phase");
    read_rate = interval(u_sb.model.read_beat_cycles, first + 250, first + 650);

    // writes at media completion latency 200 with a host that answers credits in 30 cycles
    u_media.write_latency_min = 200;
    u_media.write_latency_max = 200;
    u_host.credit_react = 30;
    u_host.read_weight = 0;
    u_host.write_weight = 100;
    first = u_sb.model.write_request_cycles.size();
    u_host.auto_writes = 600;
    while (u_host.auto_writes > 0)
      cycles(10);
    u_host.flush();
    wait_quiet(3000, "write phase");
    write_rate = interval(u_sb.model.write_request_cycles, first + 150, first + 550);

    // mixed traffic sharing the PHY data bus
    u_media.in_order = 0;
    u_media.read_latency_min = 100;
    u_media.read_latency_max = 255;
    u_media.write_latency_min = 50;
    u_media.write_latency_max = 200;
    u_host.credit_react = 4;
    u_host.react_min = 5;
    u_host.react_max = 8;
    u_host.confirm_max = 4;
    u_host.read_weight = 45;
    u_host.write_weight = 45;
    u_host.flush_weight = 3;
    u_host.auto_reads = 450;
    u_host.auto_writes = 450;
    u_host.auto_flushes = 20;
    wait_quiet(4000, "mixed phase");

    $display("FIGURE read_cycles_per_burst %0.3f", read_rate);
    $display("FIGURE write_cycles_per_burst %0.3f", write_rate);
    tb_check(read_rate <= 2.0, $sformatf("reads took %0.3f cycles per burst at media latency 255, the limit is 2.0", read_rate));
    tb_check(write_rate <= 2.0, $sformatf("writes took %0.3f cycles per burst at media latency 200, the limit is 2.0", write_rate));
  endtask

  // READS
  task automatic read_phase(int latency, int react, int count, output real rate);
    int first = u_sb.model.read_beat_cycles.size();
    u_media.read_latency_min = latency;
    u_media.read_latency_max = latency;
    u_media.in_order = 1;
    u_host.react_min = react;
    u_host.react_max = react;
    u_host.auto_reads = count;
    wait_quiet(4000, "full-rate reads");
    // Two whole tag periods, since beyond latency 255 bursts come in waves of 128.
    rate = interval(u_sb.model.read_beat_cycles, first + 150, first + 150 + 2 * READ_TAGS);
  endtask

  task automatic run_reads();
    real rate5;
    real rate6;
    real rate_slow;
    real predicted;
    int  reissues;
    int  ready_checked;
    u_host.read_weight = 100;
    u_host.write_weight = 0;
    u_host.confirm_min = 0;
    u_host.confirm_max = 1;
    u_host.address_span = 4096;

    // full rate with host reaction times of 5 and 6 cycles
    read_phase(200, 5, 450, rate5);
    read_phase(200, 6, 450, rate6);
    $display("FIGURE read_cycles_per_burst_host5 %0.3f", rate5);
    $display("FIGURE read_cycles_per_burst_host6 %0.3f", rate6);
    tb_check(rate5 <= 2.0, $sformatf("reads took %0.3f cycles per burst with a host reaction of 5 cycles", rate5));
    tb_check(rate6 <= 2.0, $sformatf("reads took %0.3f cycles per burst with a host reaction of 6 cycles", rate6));

    // beyond latency 255 the tags limit the rate to 128 reads per M+1 cycles
    read_phase(320, 5, 450, rate_slow);
    predicted = 321.0 / 128.0;
    $display("FIGURE read_cycles_per_burst_latency320 %0.3f", rate_slow);
    tb_check(rate_slow >= predicted - 0.02 && rate_slow <= predicted + 0.02,
             $sformatf("reads took %0.3f cycles per burst at media latency 320, predicted %0.3f", rate_slow, predicted));

    // out-of-order answers with gaps between response beats
    u_media.in_order = 0;
    u_media.read_latency_min = 20;
    u_media.read_latency_max = 400;
    u_media.gap_pct = 40;
    u_media.gap_min = 1;
    u_media.gap_max = 8;
    u_media.ready_pct = 80;
    u_media.poison_pct = 5;
    u_host.react_min = 1;
    u_host.react_max = 10;
    u_host.confirm_max = 6;
    u_host.auto_reads = 400;
    wait_quiet(6000, "out-of-order reads");

    // every tag busy with READs waiting, so that a tag freed by beat 0 is reissued before beat 1
    reissues = u_sb.model.reissue_count;
    ready_checked = u_sb.model.reissued_ready_count;
    u_media.hold_reads = 1;
    u_media.ready_pct = 100;
    u_media.gap_pct = 100;
    u_media.gap_min = 10;
    u_media.gap_max = 20;
    for (int i = 0; i < READ_CREDITS; i++)
      u_host.read(40'h4_0000 + 64 * i);
    wait_items(400);
    cycles(40);
    u_media.hold_reads = 0;
    wait_quiet(6000, "tag reissue");
    $display("tags reissued while beat 1 of the old response was pending: %0d, their read_ready IDs checked: %0d",
             u_sb.model.reissue_count - reissues, u_sb.model.reissued_ready_count - ready_checked);
    tb_check(u_sb.model.reissue_count > reissues, "no tag was reissued while beat 1 of its old response was pending");
    tb_check(u_sb.model.reissued_ready_count > ready_checked, "no read_ready followed a reissue of its tag");

    send_and_fill_each_phase();
    tag_handoff_before_credit();
    beat0_held_tag_busy();
    shared_read_id();
  endtask

  // Eight READs with one read ID, answered out of order. The read_ready of that ID must come
  // in media response order, each with the data of its own address.
  task automatic shared_read_id();
    int done = u_sb.model.reads_done;
    logic [7:0] read_id = 8'($urandom);
    u_media.in_order = 0;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 200;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++)
        u_host.read(40'h7_0000 + 64 * (8 * round + i), read_id);
      wait_quiet(1500, "READs sharing one read ID");
    end
    tb_check(u_sb.model.reads_done - done == 32, $sformatf("%0d of 32 READs with read ID %0d completed", u_sb.model.reads_done - done, read_id));
  endtask

  // SENDs on one cycle parity and then the other while media streams beats into the buffer.
  // The bank phase alternates every cycle, so the two parities take the two drain paths.
  task automatic send_and_fill_each_phase();
    int start_count[2];
    int count[2];
    start_count = u_sb.model.send_fill_count;
    u_media.in_order = 0;
    u_media.read_latency_min = 30;
    u_media.read_latency_max = 90;
    u_media.gap_pct = 0;
    u_media.ready_pct = 100;
    u_media.poison_pct = 0;
    u_host.react_min = 1;
    u_host.react_max = 6;
    u_host.confirm_max = 3;
    for (int parity = 0; parity < 2; parity++) begin
      u_host.send_parity = parity;
      u_host.auto_reads = 150;
      wait_quiet(3000, "SENDs against fills");
    end
    u_host.send_parity = -1;
    for (int parity = 0; parity < 2; parity++)
      count[parity] = u_sb.model.send_fill_count[parity] - start_count[parity];
    $display("bursts sent with a fill in their pipeline: %0d from even cycles, %0d from odd cycles", count[0], count[1]);
    tb_check(count[0] >= 40 && count[1] >= 40,
             $sformatf("only %0d even and %0d odd SENDs met a fill in their pipeline", count[0], count[1]));
  endtask

  // Every credit in use with 16 READs waiting for a tag. Responses come one at a time with the
  // beats back to back, and the host spends each returned credit in the next cycle, so each
  // new READ arrives while the freed tag is on its way to the oldest waiting READ.
  task automatic tag_handoff_before_credit();
    int start_count = u_sb.model.full_queue_reads;
    int waited = 0;
    u_media.hold_reads = 1;
    u_media.in_order = 1;
    u_media.read_latency_min = 20;
    u_media.read_latency_max = 20;
    u_media.gap_pct = 30;
    u_media.gap_min = 1;
    u_media.gap_max = 2;
    u_host.react_min = 3;
    u_host.react_max = 3;
    u_host.confirm_min = 0;
    u_host.confirm_max = 0;
    u_host.auto_reads = READ_CREDITS + 120;
    while (u_host.read_credits > 0 || u_host.auto_reads == READ_CREDITS + 120) begin
      cycles(1);
      if (++waited > 2000) begin
        tb_fail("bench host did not spend every read credit");
        end_run();
      end
    end
    cycles(40);
    u_media.response_spacing = 30;
    u_media.hold_reads = 0;
    while (u_host.auto_reads > 0)
      cycles(10);
    u_media.response_spacing = 0;
    wait_quiet(6000, "credits spent at once with READs waiting");
    $display("READs sent in the cycle after a read_ready with all %0d credits in use: %0d", READ_CREDITS, u_sb.model.full_queue_reads - start_count);
    tb_check(u_sb.model.full_queue_reads - start_count >= 100,
             $sformatf("only %0d READs met a full wait queue", u_sb.model.full_queue_reads - start_count));
  endtask

  // The read buffer is full of announced bursts that the host does not pull, then every
  // credit goes into new READs. The first beat 0 finds no entry, so its tag stays busy while
  // 16 READs wait.
  task automatic beat0_held_tag_busy();
    int start_count = u_sb.model.held_beat0_cycles;
    u_media.in_order = 1;
    u_media.read_latency_min = 20;
    u_media.read_latency_max = 20;
    u_media.gap_pct = 0;
    u_host.react_min = 1;
    u_host.react_max = 4;
    u_host.send_enable = 0;
    for (int i = 0; i < READ_ENTRIES; i++)
      u_host.read(40'h5_0000 + 64 * i);
    wait_announced(READ_ENTRIES, 2000);
    for (int i = 0; i < READ_CREDITS; i++)
      u_host.read(40'h6_0000 + 64 * i);
    wait_items(1000);
    cycles(150);
    $display("cycles with a beat 0 held on a full read buffer while READs waited: %0d", u_sb.model.held_beat0_cycles - start_count);
    tb_check(u_sb.model.held_beat0_cycles - start_count >= 100, "no beat 0 was held on a full read buffer while READs waited");
    u_host.send_enable = 1;
    wait_quiet(4000, "beat 0 held on a full read buffer");
  endtask

  // REPLAY
  task automatic run_replay();
    int refused;
    int cancelled;
    u_media.read_latency_min = 30;
    u_media.read_latency_max = 120;
    u_media.gap_pct = 10;
    u_host.read_weight = 100;
    u_host.write_weight = 0;
    u_host.react_min = 1;
    u_host.react_max = 4;
    u_host.confirm_min = 0;
    u_host.confirm_max = 6;
    u_host.replay_pct = 12;
    u_host.address_span = 1024;
    u_host.auto_reads = 500;
    // two corrupted transfers of one burst in a row
    while (u_host.auto_reads > 0) begin
      cycles(150);
      u_host.replay_next = 2;
    end
    wait_quiet(4000, "replay");
    $display("replays: %0d", u_sb.model.replays);
    tb_check(u_sb.model.replays >= 20, $sformatf("only %0d replays were accepted", u_sb.model.replays));

    refused = u_sb.model.confirms_refused;
    cancelled = u_sb.model.cancelled_beats;
    u_host.replay_pct = 0;
    u_host.replay_next = 0;
    u_media.in_order = 1;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 20;
    u_media.gap_pct = 0;
    for (int late = 1; late < SEND_LATENCY + 2; late++)
      confirm_before_resend(late);
    for (int offset = 1; offset <= SEND_LATENCY + 2; offset++)
      replay_with_beat1_on_pins(offset, 0);
    for (int offset = 2; offset <= SEND_LATENCY + 2; offset++)
      replay_with_beat1_on_pins(offset, 1);
    $display("clean confirms refused after replays: %0d", u_sb.model.confirms_refused - refused);
    tb_check(u_sb.model.confirms_refused - refused == 22,
             $sformatf("%0d clean confirms refused after the scripted replays, expected 22", u_sb.model.confirms_refused - refused));
    $display("beats of cancelled SENDs on the read data pins: %0d", u_sb.model.cancelled_beats - cancelled);
    tb_check(u_sb.model.cancelled_beats - cancelled >= 20,
             $sformatf("only %0d beats of cancelled SENDs reached the read data pins", u_sb.model.cancelled_beats - cancelled));
    confirm_on_refused_opcode();
    read_counters();
    read_log(LOG_DEPTH + 1);
    clear_counters();
  endtask

  // Two bursts announced and held, then a scripted command sequence with the host's own
  // SENDs and confirms turned off.
  task automatic scripted_start(addr_t address);
    u_host.send_enable = 0;
    u_host.confirm_enable = 0;
    u_host.read(address);
    u_host.read(address + 1);
    wait_announced(2, 400);
    cycles(2);
  endtask

  task automatic scripted_end(string where);
    wait_items(100);
    u_host.send_enable = 1;
    u_host.confirm_enable = 1;
    wait_quiet(600, where);
  endtask

  // SEND A in cycle s, SEND B in s+6, replay with SEND of A in r = s+8 while B is in flight,
  // then a clean confirm in r+late. A's resend is delivered only in r+7, so the confirm must
  // be refused with code 3 and both bursts must come again.
  task automatic confirm_before_resend(int late);
    scripted_start(40'h8_0000 + 16 * late);
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(5);
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(1);
    u_host.confirm(CONFIRM_REPLAY, 1);
    if (late > 1)
      u_host.gap(late - 1);
    u_host.confirm(CONFIRM_CLEAN, 0);
    scripted_end($sformatf("clean confirm %0d cycles after a replay with SEND", late));
  endtask

  // SEND A in cycle s, SEND B in t = s+7, replay in t+offset (with or without a SEND of A),
  // then a clean confirm in t+9, one cycle after B would count as delivered. B is cancelled
  // by the replay and A is not yet delivered again, so the confirm must be refused.
  task automatic replay_with_beat1_on_pins(int offset, bit with_send);
    scripted_start(40'h9_0000 + 16 * offset + 256 * with_send);
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(6);
    u_host.forced(ITEM_SEND, 0);
    if (offset > 1)
      u_host.gap(offset - 1);
    u_host.confirm(CONFIRM_REPLAY, with_send);
    if (offset < SEND_LATENCY + 2)
      u_host.gap(SEND_LATENCY + 2 - offset);
    u_host.confirm(CONFIRM_CLEAN, 0);
    scripted_end($sformatf("replay %0d cycles after a later SEND", offset));
  endtask

  // A confirm acts when the block refuses the opcode that carries it. A clean confirm on a
  // reserved opcode frees A, and one on a SEND with nothing announced frees B. The clean
  // confirm that follows finds nothing delivered only if both acted.
  task automatic confirm_on_refused_opcode();
    int refused = u_sb.model.confirms_refused;
    scripted_start(40'h8_8000);
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(9);
    u_host.confirm_on(CONFIRM_CLEAN, command_word(3'd5, CONFIRM_NONE, 8'($urandom), 0));
    u_host.gap(10);
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(9);
    u_host.confirm_on(CONFIRM_CLEAN, command_word(OP_SEND, CONFIRM_NONE, 8'($urandom), 0));
    u_host.gap(10);
    u_host.confirm(CONFIRM_CLEAN, 0);
    scripted_end("confirms on refused opcodes");
    tb_check(u_sb.model.confirms_refused - refused == 1,
             $sformatf("%0d clean confirms refused around the refused opcodes, expected 1", u_sb.model.confirms_refused - refused));
  endtask

  // WRITES
  task automatic run_writes();
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 80;
    u_media.write_latency_min = 10;
    u_media.write_latency_max = 200;
    u_media.ready_pct = 70;
    u_host.read_weight = 30;
    u_host.write_weight = 60;
    u_host.flush_weight = 6;
    u_host.crc_error_pct = 20;
    u_host.data_delay_min = 2;
    u_host.data_delay_max = 9;
    u_host.data_gap_max = 3;
    u_host.address_span = 32;
    u_host.auto_writes = 300;
    u_host.auto_reads = 150;
    u_host.auto_flushes = 20;
    wait_quiet(6000, "writes");
    read_counters();
    read_log(LOG_DEPTH + 1);
    clear_counters();
    read_counters();
    flush_before_poisoned_data();
    completions_between_beats();
  endtask

  // Media puts write completions between the two beats of read responses, which the block
  // takes like any other completion.
  task automatic completions_between_beats();
    int start = u_media.completions_in_gap;
    u_media.completion_in_gap = 1;
    u_media.gap_pct = 60;
    u_media.gap_min = 1;
    u_media.gap_max = 6;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 60;
    u_media.write_latency_min = 10;
    u_media.write_latency_max = 60;
    u_host.crc_error_pct = 0;
    u_host.read_weight = 50;
    u_host.write_weight = 50;
    u_host.flush_weight = 5;
    u_host.auto_reads = 150;
    u_host.auto_writes = 150;
    u_host.auto_flushes = 10;
    wait_quiet(4000, "write completions between read beats");
    u_media.completion_in_gap = 0;
    $display("write completions between the beats of a read response: %0d", u_media.completions_in_gap - start);
    tb_check(u_media.completions_in_gap - start >= 10,
             $sformatf("only %0d write completions came between the beats of a read response", u_media.completions_in_gap - start));
  endtask

  // A WRITE with a bad CRC, its FLUSH in the next cycle, and the data well after both. The
  // failure belongs to that fence, not to the one of the clean WRITE that follows.
  task automatic flush_before_poisoned_data();
    int done = u_sb.model.fences_done;
    int failed = u_sb.model.fences_failed;
    u_media.ready_pct = 100;
    for (int i = 0; i < 4; i++) begin
      u_host.write(40'hC_0000 + 2 * i, 5'(1 << i), 10 + 4 * i);
      u_host.flush();
      u_host.write(40'hC_0001 + 2 * i);
      u_host.flush();
      wait_quiet(1000, "FLUSH ahead of poisoned write data");
    end
    tb_check(u_sb.model.fences_failed - failed == 4 && u_sb.model.fences_done - done == 4,
             $sformatf("%0d fences failed and %0d done after FLUSHes ahead of poisoned data, expected 4 of each",
                       u_sb.model.fences_failed - failed, u_sb.model.fences_done - done));
    read_log(LOG_DEPTH + 1);
  endtask

  // TABLE ERRORS
  task automatic run_table_errors();
    logic [31:0] value;
    u_media.read_latency_min = 20;
    u_media.read_latency_max = 60;
    read_counters();

    // single-bit errors are corrected and counted only
    register_write(REG_INJECT, 32'h1);
    reg_peek(REG_INJECT);
    u_host.read(40'hB000);
    wait_quiet(500, "single-bit read tag error");
    reg_peek(REG_INJECT);
    reg_peek(REG_CORRECTED);
    register_write(REG_INJECT, 32'h2);
    u_host.write(40'hB001);
    u_host.flush();
    u_host.read(40'hB001);
    wait_quiet(800, "single-bit write table error");
    reg_peek(REG_INJECT);
    reg_peek(REG_CORRECTED);
    register_write(REG_INJECT, 32'h3);
    u_host.read(40'hB002);
    u_host.write(40'hB002);
    u_host.flush();
    u_host.read(40'hB002);
    wait_quiet(800, "single-bit errors in both tables");
    reg_peek(REG_INJECT);
    read_counters();
    table_word_flips();

    // uncorrectable read tag word
    register_write(REG_INJECT, 32'h5);
    u_host.read(40'hB003);
    wait_quiet(800, "double-bit read tag error");
    reg_peek(REG_INJECT);
    read_counters();
    read_log(2);

    // uncorrectable read tag word on a READ that waited for a tag
    u_media.hold_reads = 1;
    for (int i = 0; i < READ_TAGS; i++)
      u_host.read(40'hC000 + i);
    wait_items(400);
    cycles(60);
    register_write(REG_INJECT, 32'h5);
    u_host.read(40'hB004);
    wait_items(50);
    cycles(20);
    u_media.hold_reads = 0;
    wait_quiet(3000, "double-bit read tag error behind full tags");
    read_counters();
    read_log(2);

    // uncorrectable write table word: the write is dropped and its fence fails
    register_write(REG_INJECT, 32'h6);
    u_host.write(40'hB005);
    u_host.flush();
    wait_quiet(800, "double-bit write table error");
    u_host.read(40'hB005);
    wait_quiet(800, "read after a dropped write");
    reg_peek(REG_INJECT);
    read_counters();
    read_log(2);

    // the same with the error log full
    protocol_errors(LOG_DEPTH + 1);
    wait_quiet(800, "log filled");
    reg_peek(REG_STATUS);
    register_write(REG_INJECT, 32'h6);
    u_host.write(40'hB006);
    u_host.flush();
    u_host.write(40'hB007);
    u_host.flush();
    wait_quiet(800, "double-bit write table error with the log full");
    read_counters();
    read_log(LOG_DEPTH + 1);
    clear_counters();
    read_counters();
    tb_check(u_sb.model.fences_failed >= 2, "fewer than two fences failed after dropped writes");
    uncorrected_past_low_byte();
  endtask

  // Two uncorrectable words for each INJECT, 256 in all, with the READ and the WRITE far enough
  // apart that their errors never share a cycle. UNCORRECTED then reads 0x100.
  task automatic uncorrected_past_low_byte();
    register_write(REG_CONTROL, 32'h2);
    for (int i = 0; i < 128; i++) begin
      register_write(REG_INJECT, 32'h7);
      u_host.read(40'hE000 + i);
      wait_items(50);
      cycles(30);
      u_host.write(40'hE100 + i);
      wait_items(50);
      cycles(8);
    end
    wait_quiet(1000, "256 uncorrectable table words");
    reg_peek(REG_UNCORRECTED);
    tb_check(u_sb.model.uncorrected == 256, $sformatf("the model counted %0d uncorrectable words, expected 256", u_sb.model.uncorrected));
    expect_irq_held(1, 40, "with UNCORRECTED at 256 and CONTROL at 10");
    register_write(REG_UNCORRECTED, 32'h0);
    expect_irq(0);
    register_write(REG_CONTROL, 32'h0);
    read_log(LOG_DEPTH + 1);
    register_write(REG_STATUS, 32'h100);
    read_counters();
  endtask

  // Flips one bit of the word that a table wrote last, through the backdoor of the macro model.
  // The table is named by a part of its macro instance path.
  task automatic flip_table_word(string instance_part, output int address);
    int flips = fakeregfile_128x64_backdoor::flips;
    fakeregfile_128x64_backdoor::target = instance_part;
    fakeregfile_128x64_backdoor::bit_index = random_range(0, 63);
    fakeregfile_128x64_backdoor::requests++;
    cycles(2);
    tb_check(fakeregfile_128x64_backdoor::flips == flips + 1,
             $sformatf("the macro backdoor made %0d flips in the %s table, expected one", fakeregfile_128x64_backdoor::flips - flips, instance_part));
    address = fakeregfile_128x64_backdoor::flipped_address;
  endtask

  // A bit that flips in a stored table word stays there until the word is read, which corrects
  // and counts it. The READ's word is hit after its request reached media, so only the read at
  // the response is left. The WRITE's word is hit while its data is still to come.
  task automatic table_word_flips();
    int tag;
    int entry;
    int waited = 0;
    reg_peek(REG_CORRECTED);
    u_media.hold_reads = 1;
    u_host.read(40'hB010);
    wait_items(50);
    while (u_media.pending_reads() == 0) begin
      cycles(1);
      if (++waited > 200) begin
        tb_fail("the READ for the read tag word flip did not reach media");
        end_run();
      end
    end
    cycles(4);
    flip_table_word("u_read_tags", tag);
    tb_check(tag == u_media.waiting_read_tag(),
             $sformatf("the backdoor flipped the word of tag %0d, the READ holds tag %0d", tag, u_media.waiting_read_tag()));
    tb_check(u_sb.model.flip_read_tag_word(tag), $sformatf("no read holds tag %0d after its flip", tag));
    u_media.hold_reads = 0;
    wait_quiet(400, "bit flipped in a read tag word");
    reg_peek(REG_CORRECTED);

    u_host.write(40'hB011, 0, 80);
    wait_items(50);
    cycles(20);
    flip_table_word("u_write_table", entry);
    tb_check(u_sb.model.flip_write_table_word(), "no write waits for its data after the write table flip");
    wait_quiet(600, "bit flipped in a write table word");
    reg_peek(REG_CORRECTED);
  endtask

  // FENCES
  task automatic run_fences();
    logic [31:0] value;
    u_host.flush();
    wait_quiet(300, "FLUSH with no writes");
    flush_beside_held_reads();

    // fences among writes, some of them poisoned
    u_media.in_order = 0;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 100;
    u_media.write_latency_min = 5;
    u_media.write_latency_max = 150;
    u_media.ready_pct = 80;
    u_host.read_weight = 20;
    u_host.write_weight = 60;
    u_host.flush_weight = 12;
    u_host.crc_error_pct = 5;
    u_host.data_delay_max = 5;
    u_host.address_span = 64;
    u_host.auto_writes = 220;
    u_host.auto_reads = 60;
    u_host.auto_flushes = 40;
    wait_quiet(6000, "fences among writes");
    u_host.crc_error_pct = 0;

    // more FLUSHes than flush credits
    u_media.hold_writes = 1;
    u_host.write(40'hE000);
    for (int i = 0; i < FLUSH_CREDITS; i++)
      u_host.flush();
    u_host.forced(ITEM_FLUSH, 0);
    u_host.gap(10);
    wait_items(200);
    cycles(40);
    reg_peek(REG_OCCUPANCY);
    u_media.hold_writes = 0;
    wait_quiet(800, "fences beyond the flush credits");

    // a full read buffer holds back write completions until the host pulls
    u_media.in_order = 1;
    u_media.ready_pct = 100;
    u_media.read_latency_min = 30;
    u_media.read_latency_max = 30;
    u_media.write_latency_min = 30;
    u_media.write_latency_max = 30;
    u_host.send_enable = 0;
    for (int i = 0; i < READ_CREDITS; i++)
      u_host.read(40'hF000 + i);
    for (int fence = 0; fence < 2; fence++) begin
      u_host.write(40'hF800 + 2 * fence);
      u_host.write(40'hF801 + 2 * fence);
      u_host.flush();
    end
    wait_items(1000);
    cycles(400);
    $display("with SENDs held: %0d bursts announced, %0d fences outstanding", u_sb.model.announced.size(), u_sb.model.fences.size());
    tb_check(u_sb.model.announced.size() == READ_ENTRIES, $sformatf("%0d bursts announced with SENDs held, expected the whole read buffer (128)", u_sb.model.announced.size()));
    tb_check(u_sb.model.fences.size() == 2, $sformatf("%0d fences outstanding behind the held read data, expected 2", u_sb.model.fences.size()));
    u_host.send_enable = 1;
    wait_quiet(4000, "progress after the host pulls");
  endtask

  // READs held at media do not hold back a FLUSH, with or without a WRITE of its own.
  task automatic flush_beside_held_reads();
    int waited = 0;
    int done = u_sb.model.fences_done;
    u_media.hold_reads = 1;
    for (int i = 0; i < 6; i++)
      u_host.read(40'hE100 + i);
    u_host.flush();
    u_host.write(40'hE100);
    u_host.flush();
    wait_items(100);
    while (u_sb.model.fences.size() > 0 || u_media.pending_reads() < 6) begin
      cycles(1);
      if (++waited > 400) begin
        tb_fail("a FLUSH did not complete while READs were held at media");
        dump_state();
        end_run();
      end
    end
    tb_check(u_sb.model.fences_done - done == 2 && u_media.pending_reads() == 6,
             $sformatf("%0d fences done with %0d READs held at media, expected 2 with 6", u_sb.model.fences_done - done, u_media.pending_reads()));
    u_media.hold_reads = 0;
    wait_quiet(600, "FLUSH beside held READs");
  endtask

  // ORDERING
  task automatic run_ordering();
    // reads and writes over four addresses
    u_media.in_order = 0;
    u_media.read_latency_min = 5;
    u_media.read_latency_max = 150;
    u_media.write_latency_min = 5;
    u_media.write_latency_max = 150;
    u_media.ready_pct = 80;
    u_media.gap_pct = 20;
    u_host.react_min = 1;
    u_host.react_max = 6;
    u_host.data_delay_max = 6;
    u_host.address_base = 40'h700;
    u_host.address_span = 4;
    u_host.read_weight = 50;
    u_host.write_weight = 50;
    u_host.flush_weight = 3;
    u_host.auto_reads = 250;
    u_host.auto_writes = 250;
    u_host.auto_flushes = 10;
    wait_quiet(6000, "one-address traffic");

    // a READ waiting for a tag, then a WRITE to its address
    u_media.hold_reads = 1;
    for (int i = 0; i < READ_TAGS; i++)
      u_host.read(40'h8000 + i);
    u_host.read(40'h9000);
    u_host.write(40'h9000);
    u_host.flush();
    wait_items(400);
    cycles(100);
    reg_peek(REG_OCCUPANCY);
    u_media.hold_reads = 0;
    wait_quiet(3000, "READ waiting for a tag");

    // two WRITEs to one address, and two READs around a WRITE
    u_host.write(40'hA000);
    u_host.write(40'hA000);
    u_host.read(40'hA000);
    u_host.read(40'hA001);
    u_host.write(40'hA001);
    u_host.read(40'hA001);
    u_host.read(40'hA001);
    wait_quiet(800, "directed ordering");

    run_held_requests();
  endtask

  // Every credit is spent while media holds media_req_ready low, so the order queues fill to
  // their depth. The write data is held back until all WRITEs, refused ones too, wait for it.
  task automatic run_held_requests();
    int waited;
    u_media.hold_requests = 1;
    u_media.in_order = 0;
    u_media.gap_pct = 20;
    u_media.ready_pct = 100;
    u_host.react_min = 1;
    u_host.react_max = 6;
    u_host.data_delay_min = 200;
    u_host.data_delay_max = 900;
    u_host.data_gap_min = 0;
    u_host.data_gap_max = 3;

    // reads ahead of the writes keep them in the queues
    for (int i = 0; i < 16; i++)
      u_host.read(40'hB_0000 + 64 * i);
    for (int i = 0; i < WRITE_CREDITS; i++)
      u_host.write(40'hB_1000 + i, (i % 32 == 5) ? 5'(random_range(1, 31)) : 5'd0);
    u_host.flush();
    for (int i = 0; i < 16; i++)
      u_host.forced(ITEM_WRITE, 40'hB_2000 + i);
    for (int i = 0; i < READ_CREDITS - 16; i++)
      u_host.read((i % 2 == 0) ? 40'hB_1000 + i : 40'hB_3000 + i);
    wait_items(1000);
    tb_check(u_host.read_credits == 0 && u_host.write_credits == 0,
             $sformatf("%0d read and %0d write credits left with media_req_ready held low", u_host.read_credits, u_host.write_credits));

    // held data, then bursts with no WRITE waiting
    waited = 0;
    while (u_host.plans.size() > 0 || u_host.in_burst) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        tb_fail("bench host did not place the held write data");
        end_run();
      end
    end
    cycles(12);
    for (int i = 0; i < 4; i++) begin
      u_host.push(ITEM_EXTRA, 0, 0, 0, 0, 0);
      u_host.gap(9 + i);
    end
    wait_items(200);
    cycles(20);
    reg_peek(REG_OCCUPANCY);

    u_media.hold_requests = 0;
    u_host.data_delay_min = 2;
    u_host.data_delay_max = 6;
    u_host.data_gap_max = 0;
    wait_quiet(6000, "requests held at media");
    read_counters();
    read_log(LOG_DEPTH + 1);
    clear_counters();
  endtask

  // PROTOCOL ERRORS
  task automatic run_protocol();
    int tag;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 40;
    u_media.write_latency_min = 10;
    u_media.write_latency_max = 40;

    // SENDs in consecutive cycles
    u_host.send_enable = 0;
    for (int i = 0; i < 3; i++)
      u_host.read(40'h200 + i);
    wait_announced(3, 400);
    cycles(4);
    for (int i = 0; i < 4; i++)
      u_host.forced(ITEM_SEND, 0);
    wait_items(20);
    cycles(12);
    u_host.send_enable = 1;
    wait_quiet(400, "SENDs in consecutive cycles");

    // commands that are dropped or ignored
    u_host.forced(ITEM_SEND, 0);
    u_host.gap(10);
    u_host.raw(command_word(OP_NOP, CONFIRM_CLEAN, 8'($urandom), 0));
    u_host.gap(10);
    u_host.raw(command_word(OP_NOP, CONFIRM_RESERVED, 8'($urandom), 0));
    u_host.gap(10);
    u_host.raw(command_word(OP_SEND, CONFIRM_RESERVED, 8'($urandom), 0));
    u_host.gap(10);
    for (int op = 5; op <= 7; op++) begin
      u_host.raw(command_word(3'(op), CONFIRM_NONE, 8'($urandom), addr_t'({$urandom, $urandom})));
      u_host.gap(10);
    end
    wait_items(200);
    cycles(12);

    // write data with no WRITE waiting, and a lone beat 0 while a WRITE waits. The stray burst
    // carries a bad CRC, which must not add a CRC event to its code 5.
    u_host.push(ITEM_EXTRA, 0, 0, 5'b10010, 0, 0);
    u_host.gap(14);
    u_host.write(40'h300, 0, 16);
    u_host.push(ITEM_LONE, 0, 0, 0, 0, 0);
    wait_quiet(400, "stray write data");
    u_host.read(40'h300);
    wait_quiet(400, "read back after stray data");

    // READ without a credit
    u_media.hold_reads = 1;
    for (int i = 0; i < READ_CREDITS; i++)
      u_host.read(40'h1000 + i);
    wait_items(600);
    cycles(20);
    u_host.forced(ITEM_READ, 40'h2000);
    u_host.gap(10);
    wait_items(50);
    cycles(12);
    u_media.hold_reads = 0;
    wait_quiet(3000, "READ without a credit");

    // WRITE without a credit, with a bad CRC that must not be checked, then legal writes, every
    // address read back
    u_media.hold_writes = 1;
    for (int i = 0; i < WRITE_CREDITS; i++)
      u_host.write(40'h3000 + i);
    wait_items(600);
    cycles(20);
    u_host.push(ITEM_WRITE, 40'h3100, 0, 5'b00101, 1, 0);
    u_host.gap(10);
    wait_items(50);
    cycles(20);
    u_media.hold_writes = 0;
    u_host.write(40'h3101);
    u_host.write(40'h3102);
    wait_quiet(3000, "WRITE without a credit");
    for (int i = 0; i < WRITE_CREDITS; i++)
      u_host.read(40'h3000 + i);
    for (int i = 0; i < 3; i++)
      u_host.read(40'h3100 + i);
    wait_quiet(3000, "read back after the refused WRITE");

    // media responses that the block does not expect
    u_media.inject(1, 5, 1);
    cycles(20);
    u_media.inject(0, 3, 1);
    cycles(20);
    u_media.inject(0, 9, 0);
    u_media.inject(0, 9, 1);
    cycles(20);
    u_media.hold_reads = 1;
    u_host.read(40'h4000);
    wait_items(50);
    while (u_media.waiting_read_tag() < 0)
      cycles(1);
    tag = u_media.waiting_read_tag();
    u_media.inject(0, tag, 1);
    cycles(20);
    u_media.hold_reads = 0;
    wait_quiet(400, "unexpected media responses");
    stray_beat0_queued_tag();

    reg_peek(REG_STATUS);
    reg_peek(REG_PROTOCOL_ERRORS);
    read_log(LOG_DEPTH + 1);
    clear_counters();
    read_counters();
    port_timing();
  endtask

  // 127 tags held at media leave one free tag, which the next READ takes. That READ waits
  // behind a WRITE whose data is late, so media has never seen its tag, and read beats
  // offered for that tag must be dropped as unexpected.
  task automatic stray_beat0_queued_tag();
    int tag;
    int requests_taken;
    int waited = 0;
    u_media.hold_reads = 1;
    for (int i = 0; i < READ_TAGS - 1; i++)
      u_host.read(40'h5000 + i);
    wait_items(400);
    while (u_media.pending_reads() < READ_TAGS - 1) begin
      cycles(1);
      if (++waited > 400) begin
        tb_fail("media did not receive the reads that hold the tags");
        end_run();
      end
    end
    tag = u_media.free_read_tag();
    u_host.write(40'h5800, 0, 150);
    u_host.read(40'h5900);
    wait_items(50);
    cycles(12);
    requests_taken = u_media.reads_taken;
    u_media.inject(0, tag, 0);
    u_media.inject(0, tag, 1);
    cycles(20);
    u_media.inject(0, tag, 0);
    cycles(20);
    tb_check(u_media.reads_taken == requests_taken,
             $sformatf("the READ behind the WRITE went to media before the stray beats for tag %0d", tag));
    u_media.hold_reads = 0;
    wait_quiet(1000, "stray beats for the tag of a queued READ");
  endtask

  // PORT TIMING
  // Each case starts from a clk domain reset, so that a case the block fails leaves nothing
  // behind that the next case would trip over.
  task automatic fresh_start(string name);
    $display("case %s from cycle %0d", name, u_host.cycle);
    u_host.items.delete();
    u_media.hold_reads = 0;
    u_media.hold_writes = 0;
    u_media.hold_requests = 0;
    u_media.releases.delete();
    u_media.repeats.delete();
    u_media.bogus.delete();
    u_media.early_count = -1;
    assert_clk_reset();
    cycles(8);
    release_clk_reset();
    wait_ready(20);
    cycles(4);
  endtask

  // The same as wait_quiet, except that the run goes on to the next case.
  task automatic settle(int limit, string where);
    int stable = 0;
    int waited = 0;
    while (stable < 16 && waited <= limit) begin
      @(posedge clk);
      waited++;
      stable = all_idle() ? stable + 1 : 0;
    end
    if (stable < 16) begin
      tb_fail($sformatf("traffic did not drain within %0d cycles (%s)", limit, where));
      dump_state();
    end
  endtask

  // Cycle of an event of one kind that comes after cycle after, or -1 past the limit
  task automatic wait_event(int kind, int after, int limit, string what, output int at);
    int waited = 0;
    at = -1;
    while (event_seen[kind] <= after) begin
      @(posedge clk);
      if (++waited > limit) begin
        tb_fail($sformatf("no %s within %0d cycles of cycle %0d", what, limit, after));
        return;
      end
    end
    at = event_seen[kind];
  endtask

  task automatic wait_media(int writes, int reads, int limit, string what);
    int waited = 0;
    while (u_media.pending.size() - u_media.pending_reads() < writes || u_media.pending_reads() < reads) begin
      cycles(1);
      if (++waited > limit) begin
        tb_fail($sformatf("media did not receive %s", what));
        return;
      end
    end
  endtask

  // One held response goes out in cycle answer_at. Gives the cycle in which its credit, fence
  // or read_ready reaches phy_resp, or -1.
  task automatic release_and_return(bit is_write, int answer_at, int credit_kind, string what, output int returned);
    int taken;
    u_media.release_held(is_write, answer_at);
    wait_event(is_write ? EVENT_COMPLETION : EVENT_READ_BEAT1, answer_at - 1, 40, is_write ? "released write completion" : "released read response", taken);
    returned = -1;
    if (taken < 0)
      return;
    wait_event(credit_kind, taken, 60, what, returned);
  endtask

  // Write credits spent on writes that media holds. One completion measures the latency from
  // the completion to write_credits, a WRITE spends the credit again, and a forced WRITE meets
  // the next return offset cycles from it.
  task automatic write_credit_edge(int offset);
    int returned;
    int latency;
    int answer_at;
    fresh_start($sformatf("WRITE %0d cycles from a write credit", offset));
    u_media.hold_writes = 1;
    for (int i = 0; i < WRITE_CREDITS; i++)
      u_host.write(40'h2_0000 + 256 * offset + i);
    wait_items(600);
    wait_media(WRITE_CREDITS, 0, 200, "the writes that hold the credits");
    answer_at = u_host.cycle + 4;
    release_and_return(1, answer_at, EVENT_CREDIT, "write credit", returned);
    if (returned < 0)
      return;
    latency = returned - answer_at;
    $display("write credit %0d cycles after its completion", latency);
    u_host.write(40'h2_0080 + 256 * offset);
    wait_items(50);
    wait_media(WRITE_CREDITS, 0, 100, "the write that spends the returned credit");
    tb_check(u_host.write_credits == 0, $sformatf("bench host holds %0d write credits, expected none", u_host.write_credits));

    answer_at = u_host.cycle + 8;
    u_host.forced_at(ITEM_WRITE, answer_at + latency + offset, 40'h2_00C0 + 256 * offset);
    release_and_return(1, answer_at, EVENT_CREDIT, "write credit", returned);
    tb_check(returned == answer_at + latency,
             $sformatf("write credit in cycle %0d, the forced WRITE was placed for one in cycle %0d", returned, answer_at + latency));
    cycles(16);
    u_media.hold_writes = 0;
    u_host.read(40'h2_00C0 + 256 * offset);
    settle(2000, "WRITE beside a write credit");
    read_log(2);
  endtask

  // The same with every read credit in use, 16 READs waiting for a tag
  task automatic read_credit_edge(int offset);
    int returned;
    int latency;
    int answer_at;
    fresh_start($sformatf("READ %0d cycles from a read credit", offset));
    u_media.hold_reads = 1;
    for (int i = 0; i < READ_CREDITS; i++)
      u_host.read(40'h3_0000 + 64 * i);
    wait_items(600);
    wait_media(0, READ_TAGS, 200, "the reads that hold the tags");
    answer_at = u_host.cycle + 4;
    release_and_return(0, answer_at, EVENT_READ_READY, "read_ready", returned);
    if (returned < 0)
      return;
    latency = returned - answer_at;
    $display("read_ready %0d cycles after beat 0 of its response", latency);
    u_host.read(40'h3_8000);
    wait_items(50);
    cycles(4);
    wait_media(0, READ_TAGS, 100, "the read that took the freed tag");
    tb_check(u_host.read_credits == 0, $sformatf("bench host holds %0d read credits, expected none", u_host.read_credits));

    answer_at = u_host.cycle + 8;
    u_host.forced_at(ITEM_READ, answer_at + latency + offset, 40'h3_9000);
    release_and_return(0, answer_at, EVENT_READ_READY, "read_ready", returned);
    tb_check(returned == answer_at + latency,
             $sformatf("read_ready in cycle %0d, the forced READ was placed for one in cycle %0d", returned, answer_at + latency));
    cycles(16);
    u_media.hold_reads = 0;
    settle(3000, "READ beside a read credit");
    read_log(2);
  endtask

  // Every flush credit in a fence that waits for its own held write
  task automatic flush_credit_edge(int offset);
    int returned;
    int latency;
    int answer_at;
    fresh_start($sformatf("FLUSH %0d cycles from a flush credit", offset));
    u_media.hold_writes = 1;
    for (int i = 0; i < FLUSH_CREDITS; i++) begin
      u_host.write(40'h4_0000 + i);
      u_host.flush();
    end
    wait_items(200);
    wait_media(FLUSH_CREDITS, 0, 200, "the writes that hold the fences");
    answer_at = u_host.cycle + 4;
    release_and_return(1, answer_at, EVENT_FENCE, "fence completion", returned);
    if (returned < 0)
      return;
    latency = returned - answer_at;
    $display("fence %0d cycles after the completion of its write", latency);
    u_host.flush();
    wait_items(50);
    cycles(4);
    tb_check(u_host.flush_credits == 0, $sformatf("bench host holds %0d flush credits, expected none", u_host.flush_credits));

    answer_at = u_host.cycle + 8;
    u_host.forced_at(ITEM_FLUSH, answer_at + latency + offset);
    release_and_return(1, answer_at, EVENT_FENCE, "fence completion", returned);
    tb_check(returned == answer_at + latency,
             $sformatf("fence in cycle %0d, the forced FLUSH was placed for one in cycle %0d", returned, answer_at + latency));
    cycles(16);
    u_media.hold_writes = 0;
    settle(1000, "FLUSH beside a flush credit");
    read_log(2);
  endtask

  // One READ, answered by media when told. A first one measures the latency to read_ready, and
  // a SEND meets the read_ready of the second, offset cycles from it.
  task automatic send_edge(int offset);
    int returned;
    int latency;
    int answer_at;
    fresh_start($sformatf("SEND %0d cycles from a read_ready", offset));
    u_media.hold_reads = 1;
    u_host.read(40'h5_0000);
    wait_items(50);
    wait_media(0, 1, 100, "the read");
    answer_at = u_host.cycle + 4;
    release_and_return(0, answer_at, EVENT_READ_READY, "read_ready", returned);
    if (returned < 0)
      return;
    latency = returned - answer_at;
    settle(400, "the read before the SEND");
    u_host.read(40'h5_0040);
    wait_items(50);
    wait_media(0, 1, 100, "the read");

    answer_at = u_host.cycle + 8;
    u_host.forced_at(ITEM_SEND, answer_at + latency + offset);
    release_and_return(0, answer_at, EVENT_READ_READY, "read_ready", returned);
    tb_check(returned == answer_at + latency,
             $sformatf("read_ready in cycle %0d, the SEND was placed for one in cycle %0d", returned, answer_at + latency));
    u_media.hold_reads = 0;
    settle(400, "SEND beside a read_ready");
    read_log(2);
  endtask

  // Two WRITEs after reset. Media answers the second one's entry with a completion before that
  // request is sent, lead cycles before it takes beat 0.
  task automatic completion_before_sent(int lead);
    fresh_start($sformatf("write completion %0d cycles before beat 0 of its request is taken", lead));
    u_media.early_completion(1, lead);
    u_host.write(40'h6_0000 + 16 * lead);
    u_host.write(40'h6_0001 + 16 * lead);
    wait_items(50);
    cycles(60);
    tb_check(u_media.early_cycle >= 0, "bench media did not place the early write completion");
    if (u_media.early_cycle >= 0)
      tb_check(u_media.early_beat0_cycle == u_media.early_cycle + lead,
               $sformatf("early completion for entry %0d in cycle %0d, beat 0 of its request taken in cycle %0d, expected %0d",
                         u_media.early_tag, u_media.early_cycle, u_media.early_beat0_cycle, u_media.early_cycle + lead));
    u_host.read(40'h6_0001 + 16 * lead);
    settle(400, "write completion before its request was sent");
    read_log(2);
  endtask

  int queue_drops;    // dropped writes since the case's clk domain reset

  // The completion queue's write pointer is reset to slot 0 and moves once for every write
  // completion or dropped write.
  function automatic int queue_slot();
    return (write_completions + queue_drops) % 4;
  endfunction

  // Plain held completions until the next one goes to the given slot
  task automatic fill_to_slot(int slot);
    int at;
    int taken;
    for (int i = 0; i < 3 && queue_slot() != slot; i++) begin
      at = u_host.cycle + 4;
      u_media.release_held(1, at);
      wait_event(EVENT_COMPLETION, at - 1, 40, "write completion ahead of a queue slot", taken);
      if (taken < 0)
        return;
    end
    tb_check(queue_slot() == slot,
             $sformatf("%0d write completions and %0d dropped writes since reset, the next one does not go to queue slot %0d",
                       write_completions, queue_drops, slot));
  endtask

  // A WRITE whose write table word has a double-bit error is not sent to media. It is logged
  // with code 8 and then dropped, and the drop frees its entry through the completion queue.
  task automatic drop_write(addr_t address);
    logic [31:0] value = '0;
    register_write(REG_INJECT, 32'h6);
    u_host.write(address);
    wait_items(50);
    for (int i = 0; i < 4 && value == '0; i++)
      register_read(REG_ERROR_LOG, value);
    tb_check(value[3:0] == ERR_WRITE_TABLE,
             $sformatf("ERROR_LOG read %h after a WRITE to %h with a double-bit write table error, expected code %0d",
                       value, address, ERR_WRITE_TABLE));
    if (value[3:0] == ERR_WRITE_TABLE)
      queue_drops++;
  endtask

  // WRITEs held at media, then a sweep of OCCUPANCY reads. In each step one held completion goes
  // out offset cycles after reg_req rises and comes again for its entry gap cycles later, so that
  // some step has the register sample between the repeat and the retire of the first. With a
  // repeat one cycle later, the steps next to the sample are then read again with the first
  // completion in each of the four slots of the completion queue.
  task automatic repeated_completion(int gap);
    int shown;
    int low;
    int high;
    int last_after = 0;
    int sampled_before = 0;
    int sampled_after = 0;
    fresh_start($sformatf("write completion repeated %0d cycles later under an OCCUPANCY read", gap));
    queue_drops = 0;
    u_media.hold_writes = 1;
    for (int i = 0; i < 100; i++)
      u_host.write(40'h8_0000 + 256 * gap + i);
    wait_items(600);
    wait_media(100, 0, 400, "the writes held for the repeated completions");

    // Sweep
    // The register sample falls about 15 cycles after reg_req rises, so the sweep leaves some ten
    // cycles on either side of it.
    for (int offset = 2; offset <= 24; offset++) begin
      repeated_completion_read(gap, offset, shown, low, high);
      if (low < high && shown == low)
        sampled_before++;
      if (low < high && shown == high) begin
        sampled_after++;
        last_after = offset;
      end
    end
    $display("repeated completions %0d cycles apart: %0d reads sampled before the first, %0d after it", gap, sampled_before, sampled_after);
    tb_check(sampled_before > 0 && sampled_after > 0,
             $sformatf("the OCCUPANCY reads of the sweep with repeats %0d cycles apart did not surround the register sample (%0d before, %0d after)",
                       gap, sampled_before, sampled_after));
    tb_check(sampled_after == last_after - 1 && sampled_before == 24 - last_after,
             $sformatf("the OCCUPANCY reads of the sweep with repeats %0d cycles apart did not sample after the first completion up to one offset and before it above (%0d after, %0d before, the last after at offset %0d)",
                       gap, sampled_after, sampled_before, last_after));

    // Queue slots
    // A repeat two cycles later finds the first completion at the retire stage, so only a repeat
    // one cycle later meets it in the queue. The sweep leaves the first in slots of one parity, so
    // the reads at the two offsets below last_after are made again with the first in each slot
    // and a dropped write two slots away, which differs from it in every field. The sample falls
    // one of two neighbouring numbers of cycles after reg_req as the clocks drift, and last_after
    // is one less than one of them, so at least one of the two reads samples between the repeat
    // and its retire.
    if (gap == 1) begin
      tb_check(last_after >= 4,
               $sformatf("the last OCCUPANCY read of the sweep to sample after the first completion was at offset %0d, too early for the queue slots", last_after));
      if (last_after >= 4)
        for (int slot = 0; slot < 4; slot++)
          for (int offset = last_after - 2; offset < last_after; offset++) begin
            fill_to_slot((slot + 2) % 4);
            drop_write(40'h8_8000 + queue_drops);
            fill_to_slot(slot);
            repeated_completion_read(gap, offset, shown, low, high);
            tb_check(low < high && shown == high,
                     $sformatf("OCCUPANCY read %0d with the first completion in queue slot %0d at offset %0d, expected %0d from a sample after it",
                               shown, slot, offset, high));
          end
    end

    u_media.hold_writes = 0;
    settle(2000, "repeated write completions");
    read_log(2);
  endtask

  // One step of the sweep. The free write entries read must be a count that the pins showed
  // between the rise of reg_req and the rise of reg_ack, where only the first completion of an
  // entry frees it. ERROR_LOG must then hold the repeat.
  task automatic repeated_completion_read(int gap, int offset, output int shown, output int low, output int high);
    logic [31:0] value;
    int          request;
    int          answer_at;
    int          acknowledged;
    int          entries;
    int          tag;
    int          slot;
    int          completions = write_completions;

    // The block holds back a request that comes within four reg_clk cycles of the last
    // acknowledge, which would move the sample against reg_req, so every step waits first.
    reg_cycles(6);
    fork
      register_read(REG_OCCUPANCY, value);
      begin
        @(posedge reg_req);
        request = u_host.cycle;
        answer_at = request + offset;
        tag = -1;
        foreach (u_media.pending[i])
          if (tag < 0 && u_media.pending[i].is_write)
            tag = u_media.pending[i].tag;
        slot = queue_slot();
        u_media.release_held(1, answer_at, gap);
        low = WRITE_ENTRIES - u_sb.model.open_writes;
        high = low;
        // The model steps at the rise of clk_sample and is read at its fall.
        while (reg_ack !== 1'b1) begin
          @(negedge clk_sample or posedge reg_ack);
          if (reg_ack !== 1'b1) begin
            entries = WRITE_ENTRIES - u_sb.model.open_writes;
            if (entries < low)
              low = entries;
            if (entries > high)
              high = entries;
          end
        end
        acknowledged = u_host.cycle;

        // Judged at the falling edge of reg_clk, so that this check reports ahead of the
        // scoreboard's range check of the same read, which also takes in cycles before reg_req.
        @(negedge reg_clk);
        shown = reg_rdata[7:0];
        tb_check(shown >= low && shown <= high,
                 $sformatf("OCCUPANCY free write entries read %0d with entry %0d completed in cycles %0d and %0d, expected %0d to %0d from reg_req in cycle %0d to reg_ack in cycle %0d, first completion in queue slot %0d",
                           shown, tag, answer_at, answer_at + gap, low, high, request, acknowledged, slot));
      end
    join
    tb_check(event_seen[EVENT_COMPLETION] == answer_at + gap && write_completions == completions + 2,
             $sformatf("%0d write completions in the step, the last in cycle %0d, expected 2 with the repeat for entry %0d in cycle %0d",
                       write_completions - completions, event_seen[EVENT_COMPLETION], tag, answer_at + gap));

    register_read(REG_ERROR_LOG, value);
    tb_check(value[3:0] == ERR_MEDIA && value[15:8] == tag,
             $sformatf("ERROR_LOG read %h after entry %0d completed twice, expected code %0d for that entry", value, tag, ERR_MEDIA));
  endtask

  // media_req_ready low, READ with ID 9 and then with ID 10. Media sends both beats with the
  // tag of the second READ, whose request is behind the one waiting on media_req.
  task automatic stray_beats_behind_request();
    int tag;
    int waited = 0;
    fresh_start("read beats for the tag of a READ behind a waiting request");
    u_media.hold_requests = 1;
    u_media.hold_reads = 1;
    tag = u_media.free_read_tag_above(u_media.free_read_tag());
    u_host.read(40'h7_0000, 9);
    u_host.read(40'h7_0040, 10);
    wait_items(20);
    while (media_req_valid !== 1'b1) begin
      cycles(1);
      if (++waited > 100) begin
        tb_fail("the request of READ 9 did not reach media_req");
        break;
      end
    end
    cycles(8);
    u_media.inject(0, tag, 0);
    u_media.inject(0, tag, 1);
    cycles(20);
    u_media.hold_requests = 0;
    wait_media(0, 2, 100, "the two reads");
    tb_check(u_media.holds_read_tag(tag), $sformatf("the READ with ID 10 did not go to media with tag %0d", tag));
    u_media.hold_reads = 0;
    settle(400, "read beats for the tag of a READ behind a waiting request");
    read_log(3);
  endtask

  // One READ whose request waits on media_req, and both beats sent with its tag
  task automatic stray_beats_request_waiting();
    int tag = -1;
    int waited = 0;
    fresh_start("read beats for the tag of a request that waits on media_req");
    u_media.hold_requests = 1;
    u_host.read(40'h7_1000);
    wait_items(20);
    while (tag < 0) begin
      @(negedge clk);
      #(reset_offset_ns);
      if (media_req_valid === 1'b1 && media_req_write === 1'b0)
        tag = media_req_tag;
      if (++waited > 100) begin
        tb_fail("the request of the READ did not reach media_req");
        break;
      end
    end
    cycles(4);
    u_media.inject(0, tag, 0);
    u_media.inject(0, tag, 1);
    cycles(20);
    u_media.hold_requests = 0;
    settle(400, "read beats for the tag of a request that waits on media_req");
    read_log(3);
  endtask

  task automatic port_timing();
    u_media.ready_pct = 100;
    u_media.gap_pct = 0;
    u_media.in_order = 1;
    for (int offset = -1; offset <= 0; offset++) begin
      write_credit_edge(offset);
      read_credit_edge(offset);
      flush_credit_edge(offset);
      send_edge(offset);
    end
    completion_before_sent(0);
    completion_before_sent(1);
    repeated_completion(1);
    repeated_completion(2);
    stray_beats_behind_request();
    stray_beats_request_waiting();
  endtask

  // CLK DOMAIN RESET
  task automatic wait_clean_release();
    cycles(8);
    release_clk_reset();
    @(posedge clk_sample);
    while (phy_ready !== 1'b1)
      @(posedge clk_sample);
    tb_check(phy_cmd_valid === 1'b1 && phy_cmd[2:0] == OP_WRITE, "bench host did not place a WRITE in the first cycle after reset");
  endtask

  task automatic run_reset_clk();
    int   waited;
    bit   found;
    int   functional;
    int   scan;
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 80;
    u_media.write_latency_min = 10;
    u_media.write_latency_max = 80;
    u_media.gap_pct = 40;
    u_media.gap_min = 1;
    u_media.gap_max = 3;
    u_media.ready_pct = 90;
    u_host.react_min = 1;
    u_host.react_max = 4;
    u_host.junk_in_reset = 1;
    u_host.address_base = 40'hD100;
    u_host.address_span = 64;
    u_host.flush_weight = 3;
    u_host.auto_reads = 1000000;
    u_host.auto_writes = 1000000;
    u_host.auto_flushes = 1000000;
    cycles(300);
    register_write(REG_CONTROL, 32'h3);
    reg_peek(REG_CONTROL);

    // rst_n mid-burst with a read beat 1 offered and taken
    found = 0;
    for (waited = 0; waited < 2000 && !found; waited++) begin
      @(negedge clk);
      #(reset_offset_ns);
      if (media_rsp_valid === 1'b1 && media_rsp_ready === 1'b1 && u_media.state == MEDIA_SECOND) begin
        rst_n = 0;
        found = 1;
      end
    end
    tb_check(found, "no read response beat 1 was seen to place the reset on");
    #0.001;
    check_forced_outputs_low("after rst_n fell during a media response");
    u_host.write(40'hD000);
    wait_clean_release();
    cycles(300);
    reg_peek(REG_CONTROL);

    // WRITE in the cycle before rst_n
    u_host.write(40'hD001);
    found = 0;
    for (waited = 0; waited < 2000 && !found; waited++) begin
      @(negedge clk);
      #(reset_offset_ns);
      found = phy_cmd_valid === 1'b1 && phy_cmd[2:0] == OP_WRITE && phy_cmd[55:16] == 40'hD001;
    end
    tb_check(found, "the WRITE before the reset was not issued");
    assert_clk_reset();
    #0.001;
    check_forced_outputs_low("after rst_n fell");
    u_host.write(40'hD002);
    wait_clean_release();
    cycles(300);

    // rst_n mid-burst with a write request beat 1 offered and taken
    found = 0;
    for (waited = 0; waited < 2000 && !found; waited++) begin
      @(negedge clk);
      #(reset_offset_ns);
      if (media_req_valid === 1'b1 && media_req_ready === 1'b1 && media_req_write === 1'b1 && media_req_last === 1'b1) begin
        rst_n = 0;
        found = 1;
      end
    end
    tb_check(found, "no write request beat 1 was seen to place the reset on");
    #0.001;
    check_forced_outputs_low("after rst_n fell during a write request");
    u_host.write(40'hD003);

    // register accesses while the clk domain is in reset
    reg_peek(REG_ID);
    register_write(REG_CONTROL, 32'h1);
    reg_peek(REG_STATUS);
    wait_clean_release();

    // media responses left over from before the reset
    u_media.inject(1, 3, 1);
    cycles(12);
    u_media.inject(0, 4, 1);
    cycles(12);
    reg_peek(REG_CONTROL);
    cycles(200);

    // a register access under way when rst_n asserts
    fork
      reg_peek(REG_STATUS);
      begin
        reg_cycles(2);
        assert_clk_reset();
      end
    join
    u_host.write(40'hD004);
    wait_clean_release();
    cycles(200);

    accesses_at_release(0);
    accesses_at_release(1);

    u_host.auto_reads = 0;
    u_host.auto_writes = 0;
    u_host.auto_flushes = 0;
    wait_quiet(3000, "traffic after the resets");
    for (int i = 0; i < 5; i++)
      u_host.read(40'hD000 + i);
    wait_quiet(800, "read back after the resets");
    read_counters();

    // scan mode takes the synchronizer delay out of the answer_at
    release_cycles(0, functional);
    release_cycles(1, scan);
    $display("phy_ready after rst_n rose: %0d cycles, %0d with scan_mode high", functional, scan);
    tb_check(scan == functional - 2, $sformatf("phy_ready rose %0d cycles after rst_n with scan_mode high and %0d without, expected two fewer",
                                               scan, functional));
    assert_clk_reset();
    cycles(2);
    scan_mode = 0;
    u_host.write(40'hD005);
    wait_clean_release();
    u_host.read(40'hD005);
    wait_quiet(800, "traffic after the scan mode reset");
  endtask

  // A register access raised with phy_ready may complete either way. One raised 2 reg_clk
  // cycles later must complete normally, and its CONTROL write must land.
  task automatic accesses_at_release(bit late);
    logic [31:0] value;
    bit error;
    bit aborted;
    bit enable = !u_sb.model.irq_enable;
    assert_clk_reset();
    cycles(30);
    release_clk_reset();
    while (phy_ready !== 1'b1)
      @(posedge clk_sample);
    if (late)
      #20.0;
    u_reg.access(1, REG_CONTROL, 32'(enable), value, error, aborted, 1);
    if (late)
      tb_check(!error && !aborted, "CONTROL write 2 reg_clk cycles after phy_ready rose did not complete normally");
    reg_peek(REG_CONTROL);
    cycles(100);
  endtask

  // scan_mode only changes while rst_n is asserted
  task automatic release_cycles(bit scan, output int count);
    assert_clk_reset();
    #0.001;
    check_forced_outputs_low($sformatf("after rst_n fell with scan_mode %0d", scan));
    cycles(2);
    scan_mode = scan;
    cycles(6);
    release_clk_reset();
    count = 0;
    do begin
      @(posedge clk_sample);
      count++;
    end while (phy_ready !== 1'b1 && count < 10);
    cycles(20);
  endtask

  // REGISTER DOMAIN RESET
  task automatic reg_reset_during(bit write, logic [11:0] address, logic [31:0] wdata, int delay = 0);
    logic [31:0] value;
    bit error;
    bit aborted;
    fork
      u_reg.access(write, address, wdata, value, error, aborted);
      begin
        @(posedge reg_req);
        reg_cycles(delay);
        @(negedge reg_clk);
        #1.0;
        reg_rst_n = 0;
      end
    join
    tb_check(aborted, "bench register access was not cut by reg_rst_n");
    reg_cycles(5);
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    u_reg.access(0, address == REG_CONTROL ? REG_CONTROL : REG_ID, 0, value, error, aborted, 1);
    tb_check(!aborted && !error, "register access in the first cycle after reg_rst_n did not complete normally");
  endtask

  task automatic run_reset_reg();
    u_media.read_latency_min = 10;
    u_media.read_latency_max = 120;
    u_media.write_latency_min = 10;
    u_media.write_latency_max = 120;
    u_host.react_min = 1;
    u_host.react_max = 6;
    u_host.flush_weight = 3;
    u_host.auto_reads = 1000000;
    u_host.auto_writes = 1000000;
    u_host.auto_flushes = 1000000;
    register_write(REG_CONTROL, 32'h1);
    protocol_errors(1);
    expect_irq(1);

    reg_reset_during(1, REG_CONTROL, 32'h0);
    expect_irq(u_sb.model.irq_enable);
    register_write(REG_CONTROL, 32'h3);
    reg_reset_during(0, REG_ID, 0);
    expect_irq(1);
    reg_peek(REG_CONTROL);
    reg_reset_during(1, REG_CONTROL, 32'h0);
    reg_peek(REG_STATUS);
    reg_peek(REG_OCCUPANCY);
    reg_peek(REG_ERROR_LOG);
    expect_irq(0);

    // an ERROR_LOG read cut by the reset removes the oldest entry once or not at all, and the
    // counters keep their values
    protocol_errors(3);
    reg_peek(REG_PROTOCOL_ERRORS);
    for (int delay = 0; delay < 8; delay += 2) begin
      reg_reset_during(0, REG_ERROR_LOG, 0, delay);
      reg_peek(REG_STATUS);
    end
    reg_peek(REG_PROTOCOL_ERRORS);
    read_log(4);

    u_host.auto_reads = 0;
    u_host.auto_writes = 0;
    u_host.auto_flushes = 0;
    wait_quiet(3000, "traffic across register resets");
    read_counters();
  endtask

  // REGISTER MAP
  task automatic run_registers();
    logic [11:0] unmapped[] = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h100, 12'h7FC, 12'hFFC,
                                12'h005, 12'h006, 12'h007, 12'h022, 12'h02F};
    reg_peek(REG_ID);
    reg_peek(REG_CONTROL);
    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_peek(REG_CONTROL);
    register_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_peek(REG_CONTROL);
    register_write(REG_CONTROL, 32'h2);
    reg_peek(REG_CONTROL);
    register_write(REG_CONTROL, 32'h1);
    reg_peek(REG_CONTROL);
    register_write(REG_CONTROL, 32'h0);
    reg_peek(REG_CONTROL);
    reg_peek(REG_STATUS);
    reg_peek(REG_ERROR_LOG);
    register_write(REG_INJECT, 32'h7);
    reg_peek(REG_INJECT);
    register_write(REG_INJECT, 32'h0);
    reg_peek(REG_INJECT);
    read_counters();
    for (logic [11:0] address = REG_CORRECTED; address <= REG_PROTOCOL_ERRORS; address += 4) begin
      register_write(address, $urandom);
      reg_peek(address);
    end

    // addresses outside the map and misaligned ones change nothing
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      reg_peek(unmapped[i]);
    end
    reg_peek(REG_CONTROL);
    reg_peek(REG_INJECT);
    register_write(REG_ID, 32'h0);
    register_write(REG_OCCUPANCY, 32'h0);
    reg_peek(REG_ID);
    reg_peek(REG_OCCUPANCY);

    // occupancy with requests held at media
    u_media.hold_reads = 1;
    u_media.hold_writes = 1;
    for (int i = 0; i < 10; i++)
      u_host.read(40'h600 + i);
    for (int i = 0; i < 6; i++)
      u_host.write(40'h680 + i);
    u_host.flush();
    u_host.flush();
    wait_items(200);
    cycles(60);
    reg_peek(REG_OCCUPANCY);
    u_media.hold_reads = 0;
    u_media.hold_writes = 0;
    wait_quiet(800, "occupancy");
    reg_peek(REG_OCCUPANCY);

    // interrupt
    register_write(REG_CONTROL, 32'h1);
    expect_irq(0);
    protocol_errors(1);
    expect_irq(1);
    reg_peek(REG_STATUS);
    reg_peek(REG_ERROR_LOG);
    expect_irq(0);
    protocol_errors(LOG_DEPTH + 1);
    reg_peek(REG_STATUS);
    expect_irq(1);
    read_log(LOG_DEPTH + 1);
    expect_irq(1);
    register_write(REG_STATUS, 32'h0);
    expect_irq(1);
    register_write(REG_STATUS, 32'h100);
    reg_peek(REG_STATUS);
    expect_irq(0);
    protocol_errors(1);
    expect_irq(1);
    register_write(REG_CONTROL, 32'h0);
    expect_irq(0);
    register_write(REG_CONTROL, 32'h1);
    expect_irq(1);
    read_log(2);
    expect_irq(0);
    read_counters();
    uncorrectable_interrupt();
  endtask

  // The log term and the uncorrectable term of reg_irq, alone and together. Every
  // uncorrectable word is also logged, so CONTROL[0] stays low where only CONTROL[1] is judged.
  task automatic uncorrectable_interrupt();
    register_write(REG_CONTROL, 32'h0);
    uncorrectable_read(40'h700);
    reg_peek(REG_UNCORRECTED);
    expect_irq_held(0, 40, "with UNCORRECTED at 1 and CONTROL at 00");
    read_log(2);
    register_write(REG_UNCORRECTED, 32'h0);

    // CONTROL[1] alone: high from the error until UNCORRECTED is written
    register_write(REG_CONTROL, 32'h2);
    expect_irq(0);
    uncorrectable_read(40'h701);
    expect_irq(1);
    read_log(2);
    reg_peek(REG_STATUS);
    expect_irq_held(1, 80, "with the log empty, UNCORRECTED at 1 and CONTROL at 10");
    reg_peek(REG_UNCORRECTED);
    register_write(REG_UNCORRECTED, 32'h0);
    expect_irq(0);
    register_write(REG_CONTROL, 32'h0);
    uncorrectable_read(40'h702);
    expect_irq(0);
    register_write(REG_CONTROL, 32'h2);
    expect_irq(1);
    register_write(REG_CONTROL, 32'h0);
    expect_irq(0);
    read_log(2);
    register_write(REG_UNCORRECTED, 32'h0);

    // both terms, the log cleared first and then UNCORRECTED first
    register_write(REG_CONTROL, 32'h3);
    protocol_errors(1);
    uncorrectable_read(40'h703);
    expect_irq(1);
    read_log(3);
    reg_peek(REG_STATUS);
    expect_irq_held(1, 40, "with the log empty, UNCORRECTED at 1 and CONTROL at 11");
    register_write(REG_UNCORRECTED, 32'h0);
    expect_irq(0);
    protocol_errors(1);
    uncorrectable_read(40'h704);
    expect_irq(1);
    register_write(REG_UNCORRECTED, 32'h0);
    reg_peek(REG_UNCORRECTED);
    expect_irq_held(1, 40, "with 2 log entries, UNCORRECTED at 0 and CONTROL at 11");
    read_log(3);
    expect_irq(0);

    // each enable alone with both sources up
    protocol_errors(1);
    uncorrectable_read(40'h705);
    register_write(REG_CONTROL, 32'h1);
    expect_irq_held(1, 40, "with 2 log entries, UNCORRECTED at 1 and CONTROL at 01");
    register_write(REG_CONTROL, 32'h2);
    expect_irq_held(1, 40, "with 2 log entries, UNCORRECTED at 1 and CONTROL at 10");
    register_write(REG_CONTROL, 32'h0);
    expect_irq(0);
    read_log(3);
    register_write(REG_UNCORRECTED, 32'h0);
    read_counters();
  endtask

  // RANDOM
  task automatic run_random();
    u_media.in_order = 0;
    u_media.read_latency_min = 1;
    u_media.read_latency_max = 300;
    u_media.write_latency_min = 1;
    u_media.write_latency_max = 250;
    u_media.ready_pct = 85;
    u_media.gap_pct = 15;
    u_media.gap_max = 6;
    u_media.poison_pct = 3;
    u_host.read_weight = 45;
    u_host.write_weight = 40;
    u_host.flush_weight = 5;
    u_host.command_pct = 80;
    u_host.crc_error_pct = 4;
    u_host.replay_pct = 5;
    u_host.react_min = 1;
    u_host.react_max = 10;
    u_host.confirm_max = 8;
    u_host.data_delay_max = 8;
    u_host.credit_react = 3;
    u_host.address_base = 40'(random_range(0, 1 << 20)) << 8;
    u_host.address_span = 256;
    u_host.auto_reads = 900;
    u_host.auto_writes = 800;
    u_host.auto_flushes = 50;
    while (u_host.auto_reads + u_host.auto_writes > 0) begin
      reg_peek(REG_OCCUPANCY);
      reg_peek(REG_CRC_ERRORS);
      cycles(300);
    end
    wait_quiet(4000, "random traffic");
    read_counters();
    read_log(LOG_DEPTH + 1);
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    tb_fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
    dump_state();
    end_run();
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    rst_n = 0;
    reg_rst_n = 0;
    fork
      begin
        repeat (12) @(posedge clk);
        release_clk_reset();
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        #1.0;
        reg_rst_n = 1;
      end
    join
    wait_ready(20);
    cycles(4);
    case (test_name)
      "workload":    run_workload();
      "reads":       run_reads();
      "replay":      run_replay();
      "writes":      run_writes();
      "table_errors": run_table_errors();
      "fences":      run_fences();
      "ordering":    run_ordering();
      "protocol":    run_protocol();
      "reset_clk":   run_reset_clk();
      "reset_reg":   run_reset_reg();
      "registers":   run_registers();
      "random":      run_random();
      default:       tb_fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
