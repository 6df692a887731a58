`timescale 1ns/1ps
module host_layer_media
  import host_layer_tb_pkg::*;
(
  input  logic         clk,
  input  logic         sample,
  input  logic         rst_n,
  input  logic         media_req_valid,
  output logic         media_req_ready,
  input  logic         media_req_write,
  input  logic [6:0]   media_req_tag,
  input  logic [39:0]  media_req_addr,
  input  logic         media_req_poison,
  input  logic         media_req_last,
  input  logic [319:0] media_req_data,
  output logic         media_rsp_valid,
  input  logic         media_rsp_ready,
  output logic         media_rsp_write,
  output logic [6:0]   media_rsp_tag,
  output logic         media_rsp_last,
  output logic         media_rsp_poison,
  output logic [319:0] media_rsp_data
);

  typedef struct {
    bit    is_write;
    int    tag;
    beat_t beat0;
    beat_t beat1;
    bit    poison0;
    bit    poison1;
    int    due;
    int    serial;
  } pending_t;

  typedef struct {
    bit   is_write;
    int   tag;
    bit   last;
  } bogus_t;

  typedef struct {
    bit   is_write;
    int   at;
    int   again;    // cycles to a second completion of the same entry, 0 for none
  } release_t;

  typedef struct {
    int   tag;
    int   at;
  } repeat_t;

  // KNOBS
  int read_latency_min = 20;
  int read_latency_max = 60;
  int write_latency_min = 20;
  int write_latency_max = 60;
  int ready_pct = 100;
  bit in_order = 0;
  int gap_pct = 0;
  int gap_min = 1;
  int gap_max = 4;
  int poison_pct = 0;
  bit hold_reads = 0;
  bit hold_writes = 0;
  bit hold_requests = 0;
  int response_spacing = 0;    // idle cycles after each response
  bit completion_in_gap = 0;   // a due write completion may come between two read beats
  bit noise = 1;

  // STATE
  int       cycle = 0;
  pending_t pending[$];
  pending_t current;
  int       state = MEDIA_IDLE;
  int       gap_left = 0;
  int       spacing_left = 0;
  bogus_t   bogus[$];
  bogus_t   current_bogus;
  bit       have_half = 0;
  int       serial = 0;
  beat_t    memory0[addr_t];
  beat_t    memory1[addr_t];
  bit       memory_poison[addr_t];
  beat_t    half_beat0;
  bit       half_poison;
  int       reads_taken = 0;
  int       writes_taken = 0;
  int       completions_in_gap = 0;
  pending_t gap_write;
  release_t releases[$];
  repeat_t  repeats[$];
  int       write_beat0_count = 0;
  int       early_count = -1;    // write beat 0 count at which the early completion is placed
  int       early_lead = 0;
  bit       early_hold = 0;      // beat 0 of that request is taken in the next cycle
  int       early_tag = -1;
  int       early_cycle = -1;    // cycle of the early completion
  int       early_beat0_cycle = -1;

  initial begin
    media_req_ready = 0;
    media_rsp_valid = 0;
    media_rsp_write = 0;
    media_rsp_tag = '0;
    media_rsp_last = 0;
    media_rsp_poison = 0;
    media_rsp_data = '0;
  end

  function automatic bit idle();
    return pending.size() == 0 && state == MEDIA_IDLE && bogus.size() == 0 && !have_half;
  endfunction

  function automatic void inject(bit is_write, int tag, bit last);
    bogus_t b;
    b.is_write = is_write;
    b.tag = tag;
    b.last = last;
    bogus.push_back(b);
  endfunction

  // The oldest held response of one kind goes out in a chosen cycle, past hold_reads or hold_writes.
  // A write completion may be sent once more for its entry, again cycles after the first.
  function automatic void release_held(bit is_write, int at, int again = 0);
    release_t r;
    r.is_write = is_write;
    r.at = at;
    r.again = again;
    releases.push_back(r);
  endfunction

  // A completion for the entry of a write request still to come, after skip other write
  // requests. It goes out in the cycle media takes beat 0 of that request (lead 0), or in the
  // cycle before, with beat 0 waiting on media_req_ready low (lead 1).
  function automatic void early_completion(int skip, int lead);
    early_count = write_beat0_count + skip;
    early_lead = lead;
    early_tag = -1;
    early_cycle = -1;
    early_beat0_cycle = -1;
  endfunction

  // Lowest read tag that media does not hold
  function automatic int free_read_tag();
    bit held[READ_TAGS];
    foreach (pending[i])
      if (!pending[i].is_write)
        held[pending[i].tag] = 1;
    for (int tag = 0; tag < READ_TAGS; tag++)
      if (!held[tag])
        return tag;
    return -1;
  endfunction

  function automatic int pending_reads();
    int count = 0;
    foreach (pending[i])
      if (!pending[i].is_write)
        count++;
    return count;
  endfunction

  // Lowest read tag above tag that media does not hold
  function automatic int free_read_tag_above(int tag);
    bit held[READ_TAGS];
    foreach (pending[i])
      if (!pending[i].is_write)
        held[pending[i].tag] = 1;
    for (int next = tag + 1; next < READ_TAGS; next++)
      if (!held[next])
        return next;
    return -1;
  endfunction

  function automatic bit holds_read_tag(int tag);
    foreach (pending[i])
      if (!pending[i].is_write && pending[i].tag == tag)
        return 1;
    return 0;
  endfunction

  // Tag of an outstanding read that has not been answered yet
  function automatic int waiting_read_tag();
    foreach (pending[i])
      if (!pending[i].is_write)
        return pending[i].tag;
    return -1;
  endfunction

  function automatic int due_write();
    if (hold_writes)
      return -1;
    foreach (pending[i])
      if (pending[i].is_write && pending[i].due <= cycle)
        return i;
    return -1;
  endfunction

  function automatic int pick();
    int eligible[$];
    int best = -1;
    foreach (pending[i]) begin
      if (pending[i].is_write ? hold_writes : hold_reads)
        continue;
      if (in_order) begin
        if (best < 0 || pending[i].due < pending[best].due)
          best = i;
      end else if (pending[i].due <= cycle) begin
        eligible.push_back(i);
      end
    end
    if (in_order)
      return (best >= 0 && pending[best].due <= cycle) ? best : -1;
    if (eligible.size() == 0)
      return -1;
    return eligible[$urandom % eligible.size()];
  endfunction

  task automatic offer(bit is_write, int tag, bit last, bit poison, beat_t data);
    media_rsp_valid = 1;
    media_rsp_write = is_write;
    media_rsp_tag = 7'(tag);
    media_rsp_last = last;
    media_rsp_poison = poison;
    media_rsp_data = data;
  endtask

  task automatic quiet();
    media_rsp_valid = 0;
    media_rsp_write = noise ? 1'($urandom) : 1'b0;
    media_rsp_tag = noise ? 7'($urandom) : 7'd0;
    media_rsp_last = noise ? 1'($urandom) : 1'b0;
    media_rsp_poison = noise ? 1'($urandom) : 1'b0;
    media_rsp_data = noise ? random_beat() : '0;
  endtask

  // Responses that the test placed in a chosen cycle go ahead of everything else.
  task automatic place_response(output bit placed);
    placed = 0;
    if (early_count >= 0 && early_count == write_beat0_count && media_req_valid === 1'b1 && media_req_write === 1'b1 &&
        media_req_last !== 1'b1 && media_rsp_ready === 1'b1) begin
      early_count = -1;
      if (state != MEDIA_IDLE || spacing_left > 0) begin
        tb_fail("bench media was busy when the early write completion was due");
        return;
      end
      early_tag = media_req_tag;
      early_cycle = cycle;
      current_bogus.is_write = 1;
      current_bogus.tag = early_tag;
      current_bogus.last = 1;
      offer(1, early_tag, 1, 1'b0, '0);
      state = MEDIA_INVALID;
      media_req_ready = early_lead == 0;
      early_hold = early_lead != 0;
      placed = 1;
    end else if (repeats.size() > 0 && repeats[0].at <= cycle) begin
      repeat_t r = repeats.pop_front();
      if (r.at < cycle || state != MEDIA_IDLE || spacing_left > 0) begin
        tb_fail($sformatf("bench media could not repeat the write completion of entry %0d in cycle %0d", r.tag, r.at));
        return;
      end
      current_bogus.is_write = 1;
      current_bogus.tag = r.tag;
      current_bogus.last = 1;
      offer(1, r.tag, 1, 1'b0, '0);
      state = MEDIA_INVALID;
      placed = 1;
    end else if (releases.size() > 0) begin
      if (releases[0].at <= cycle) begin
        release_t r = releases.pop_front();
        int index = -1;
        foreach (pending[i])
          if (index < 0 && pending[i].is_write == r.is_write)
            index = i;
        if (r.at < cycle || state != MEDIA_IDLE || spacing_left > 0 || index < 0) begin
          tb_fail($sformatf("bench media could not release a held %s in cycle %0d", r.is_write ? "write completion" : "read response", r.at));
          return;
        end
        current = pending[index];
        pending.delete(index);
        if (current.is_write)
          offer(1, current.tag, 1, 1'b0, '0);
        else
          offer(0, current.tag, 0, current.poison0, current.beat0);
        if (current.is_write && r.again > 0)
          repeats.push_back('{tag: current.tag, at: r.at + r.again});
        state = MEDIA_FIRST;
        placed = 1;
      end
    end
  endtask

  // DRIVE
  always @(negedge clk) begin
    automatic bit placed;
    cycle++;
    if (rst_n !== 1'b1) begin
      pending.delete();
      state = MEDIA_IDLE;
      have_half = 0;
      spacing_left = 0;
      quiet();
      media_req_ready = !hold_requests && random_range(1, 100) <= ready_pct;
    end else begin
      media_req_ready = !hold_requests && random_range(1, 100) <= ready_pct;
      if (early_hold) begin
        media_req_ready = 1;
        early_hold = 0;
      end
      place_response(placed);
      if (!placed) begin
        if (state == MEDIA_GAP && completion_in_gap && due_write() >= 0) begin
          automatic int index = due_write();
          gap_write = pending[index];
          pending.delete(index);
          offer(1, gap_write.tag, 1, 1'b0, '0);
          state = MEDIA_GAP_WRITE;
        end else if (state == MEDIA_GAP_WRITE) begin
          offer(1, gap_write.tag, 1, 1'b0, '0);
        end else if (state == MEDIA_GAP) begin
          quiet();
          gap_left--;
          if (gap_left <= 0)
            state = MEDIA_SECOND;
        end else if (state == MEDIA_SECOND) begin
          offer(0, current.tag, 1, current.poison1, current.beat1);
        end else if (state == MEDIA_IDLE && spacing_left > 0) begin
          quiet();
          spacing_left--;
        end else if (state == MEDIA_IDLE) begin
          if (bogus.size() > 0) begin
            current_bogus = bogus.pop_front();
            offer(current_bogus.is_write, current_bogus.tag, current_bogus.last, 1'($urandom), random_beat());
            state = MEDIA_INVALID;
          end else begin
            automatic int index = pick();
            if (index >= 0) begin
              current = pending[index];
              pending.delete(index);
              if (current.is_write)
                offer(1, current.tag, 1, noise ? 1'($urandom) : 1'b0, noise ? random_beat() : '0);
              else
                offer(0, current.tag, 0, current.poison0, current.beat0);
              state = MEDIA_FIRST;
            end else begin
              quiet();
            end
          end
        end
      end
    end
  end

  // TRANSFERS
  always @(posedge sample) begin
    if (rst_n === 1'b1) begin
      if (media_rsp_valid && media_rsp_ready === 1'b1) begin
        if (state == MEDIA_FIRST && !current.is_write) begin
          gap_left = random_range(1, 100) <= gap_pct ? random_range(gap_min, gap_max) : 0;
          state = gap_left > 0 ? MEDIA_GAP : MEDIA_SECOND;
        end else if (state == MEDIA_GAP_WRITE) begin
          completions_in_gap++;
          state = gap_left > 0 ? MEDIA_GAP : MEDIA_SECOND;
        end else begin
          if (state != MEDIA_INVALID)
            spacing_left = response_spacing;
          state = MEDIA_IDLE;
        end
      end
      if (media_req_valid === 1'b1 && media_req_ready) begin
        if (media_req_write === 1'b1 && media_req_last !== 1'b1) begin
          write_beat0_count++;
          if (media_req_tag == early_tag && early_beat0_cycle < 0)
            early_beat0_cycle = cycle;
          have_half = 1;
          half_beat0 = media_req_data;
          half_poison = media_req_poison;
        end else if (media_req_write === 1'b1) begin
          pending_t entry;
          have_half = 0;
          memory0[media_req_addr] = half_beat0;
          memory1[media_req_addr] = media_req_data;
          memory_poison[media_req_addr] = half_poison | media_req_poison;
          entry.is_write = 1;
          entry.tag = media_req_tag;
          entry.due = cycle + random_range(write_latency_min, write_latency_max);
          entry.serial = serial++;
          pending.push_back(entry);
          writes_taken++;
        end else begin
          pending_t entry;
          automatic bit stored_poison = 0;
          entry.is_write = 0;
          entry.tag = media_req_tag;
          if (memory0.exists(media_req_addr)) begin
            entry.beat0 = memory0[media_req_addr];
            entry.beat1 = memory1[media_req_addr];
            stored_poison = memory_poison[media_req_addr];
          end else begin
            entry.beat0 = initial_beat(media_req_addr, 0);
            entry.beat1 = initial_beat(media_req_addr, 1);
          end
          entry.poison0 = stored_poison | (random_range(1, 100) <= poison_pct);
          entry.poison1 = stored_poison | (random_range(1, 100) <= poison_pct);
          // Latency runs to beat 1, so beat 0 is due one cycle earlier.
          entry.due = cycle + random_range(read_latency_min, read_latency_max) - 1;
          entry.serial = serial++;
          pending.push_back(entry);
          reads_taken++;
        end
      end
    end
  end

endmodule
