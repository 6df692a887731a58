`timescale 1ns/1ps
module host_layer_scoreboard
  import host_layer_tb_pkg::*;
  import host_layer_ref_pkg::*;
(
  input logic         sample,
  input logic         reg_sample,
  input logic         rst_n,
  input logic         reg_rst_n,
  input logic         phy_cmd_valid,
  input logic [63:0]  phy_cmd,
  input logic         phy_ready,
  input logic         phy_resp_valid,
  input logic [15:0]  phy_resp,
  input logic         phy_wrdata_valid,
  input logic [319:0] phy_wrdata,
  input logic [39:0]  phy_wrcrc,
  input logic         phy_rddata_valid,
  input logic [319:0] phy_rddata,
  input logic [39:0]  phy_rdcrc,
  input logic         phy_rddata_poison,
  input logic         media_req_valid,
  input logic         media_req_ready,
  input logic         media_req_write,
  input logic [6:0]   media_req_tag,
  input logic [39:0]  media_req_addr,
  input logic         media_req_poison,
  input logic         media_req_last,
  input logic [319:0] media_req_data,
  input logic         media_rsp_valid,
  input logic         media_rsp_ready,
  input logic         media_rsp_write,
  input logic [6:0]   media_rsp_tag,
  input logic         media_rsp_last,
  input logic         media_rsp_poison,
  input logic [319:0] media_rsp_data,
  input logic         reg_req,
  input logic         reg_write,
  input logic [11:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic         reg_error,
  input logic [31:0]  reg_rdata,
  input logic         reg_irq,
  input logic         scan_mode,
  input logic [7:0]   scan_out
);

  localparam int  REG_ACK_BOUND = 60;
  localparam int  IRQ_BOUND     = 12;
  localparam real RELEASE_NS    = 20.0;   // 2 reg_clk cycles after phy_ready rises

  host_layer_ref model = new;

  // REGISTER PORT
  localparam int REG_IDLE      = 0;
  localparam int REG_WAIT_ACK  = 1;
  localparam int REG_WAIT_DROP = 2;
  localparam int REG_WAIT_LOW  = 3;

  int          reg_state = REG_IDLE;
  bit          reg_judging = 0;
  int          reg_reset_samples = 0;
  int          reg_wait = 0;
  bit          access_open = 0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  int          access_reset_events;
  bit          access_started_in_reset;
  bit          access_saw_reset;
  bit          access_near_release;
  int          field_count;
  int          field_lsb[3];
  int          field_width[3];
  int          field_low[3];
  int          field_high[3];
  err_event    heads[$];
  int          history_low[16][12][3];
  int          history_high[16][12][3];
  int          history_count = 0;
  int          history_valid = 0;
  int          irq_stable = 0;
  bit          irq_last = 0;
  int          register_reads = 0;
  int          register_errors_seen = 0;

  // CLK DOMAIN
  always @(posedge sample) begin
    clk_pins_t p;
    p.rst_n = rst_n;
    p.phy_cmd_valid = phy_cmd_valid;
    p.phy_cmd = phy_cmd;
    p.phy_ready = phy_ready;
    p.phy_resp_valid = phy_resp_valid;
    p.phy_resp = phy_resp;
    p.phy_wrdata_valid = phy_wrdata_valid;
    p.phy_wrdata = phy_wrdata;
    p.phy_wrcrc = phy_wrcrc;
    p.phy_rddata_valid = phy_rddata_valid;
    p.phy_rddata = phy_rddata;
    p.phy_rdcrc = phy_rdcrc;
    p.phy_rddata_poison = phy_rddata_poison;
    p.media_req_valid = media_req_valid;
    p.media_req_ready = media_req_ready;
    p.media_req_write = media_req_write;
    p.media_req_tag = media_req_tag;
    p.media_req_addr = media_req_addr;
    p.media_req_poison = media_req_poison;
    p.media_req_last = media_req_last;
    p.media_req_data = media_req_data;
    p.media_rsp_valid = media_rsp_valid;
    p.media_rsp_ready = media_rsp_ready;
    p.media_rsp_write = media_rsp_write;
    p.media_rsp_tag = media_rsp_tag;
    p.media_rsp_last = media_rsp_last;
    p.media_rsp_poison = media_rsp_poison;
    p.media_rsp_data = media_rsp_data;
    p.scan_mode = scan_mode;
    p.scan_out = scan_out;
    model.step(p);
    record_history();
    if (access_open)
      widen_access();
  end

  // The block may count an event some cycles after the pins show it, so the range of a read also
  // takes in the last 16 cycles before the request, back to the previous access at most.
  function automatic void record_history();
    int slot = history_count % 16;
    int lsb[3];
    int width[3];
    history_count++;
    history_valid++;
    for (int index = 0; index < 12; index++)
      void'(model.register_fields(12'(4 * index), lsb, width, history_low[slot][index], history_high[slot][index]));
  endfunction

  function automatic void widen_access();
    int lsb[3];
    int width[3];
    int low[3];
    int high[3];
    void'(model.register_fields(access_address, lsb, width, low, high));
    for (int i = 0; i < field_count; i++) begin
      if (low[i] < field_low[i])
        field_low[i] = low[i];
      if (high[i] > field_high[i])
        field_high[i] = high[i];
    end
    if (model.log_head() != heads[$])
      heads.push_back(model.log_head());
    if (model.clk_domain_in_reset())
      access_saw_reset = 1;
  endfunction

  function automatic void open_access();
    access_write = reg_write;
    access_address = reg_addr;
    access_wdata = reg_wdata;
    access_reset_events = model.reset_events;
    access_started_in_reset = model.clk_domain_in_reset();
    access_saw_reset = access_started_in_reset;
    access_near_release = !access_started_in_reset && $realtime - model.ready_time < RELEASE_NS;
    field_count = model.register_fields(access_address, field_lsb, field_width, field_low, field_high);
    if (access_address < 12'h030 && access_address[1:0] == 2'b00)
      for (int age = 1; age <= 16 && age <= history_valid; age++)
        for (int i = 0; i < field_count; i++) begin
          int slot = (history_count - age) % 16;
          int index = access_address / 4;
          if (history_low[slot][index][i] < field_low[i])
            field_low[i] = history_low[slot][index][i];
          if (history_high[slot][index][i] > field_high[i])
            field_high[i] = history_high[slot][index][i];
        end
    heads.delete();
    heads.push_back(model.log_head());
    access_open = 1;
  endfunction

  function automatic void close_access();
    bit in_reset_throughout;
    bit touched_reset;
    access_open = 0;
    history_valid = 0;
    model.note($sformatf("register %s %h wdata %h: rdata %h error %0d", access_write ? "write" : "read", access_address, access_wdata, reg_rdata, reg_error));
    in_reset_throughout = access_started_in_reset && model.reset_events == access_reset_events && model.clk_domain_in_reset();
    touched_reset = access_saw_reset || access_near_release || model.reset_events != access_reset_events;
    if (reg_error === 1'b1)
      register_errors_seen++;
    if (in_reset_throughout) begin
      tb_check(reg_error === 1'b1, $sformatf("register access to %h while the clk domain is in reset completed without reg_error", access_address));
      return;
    end
    if (touched_reset) begin
      // Either outcome is allowed. A write that completes normally may have landed after the reset.
      if (reg_error !== 1'b1 && access_write)
        model.register_access_abandoned(access_write, access_address, access_wdata);
      return;
    end
    if (!register_mapped(access_address)) begin
      tb_check(reg_error === 1'b1, $sformatf("access to unmapped register address %h completed without reg_error", access_address));
      tb_check(reg_rdata === 32'd0, $sformatf("failed access to %h returned data %h, expected zero", access_address, reg_rdata));
      return;
    end
    if (access_write && !register_writable(access_address)) begin
      if (reg_error === 1'b1)
        tb_check(reg_rdata === 32'd0, $sformatf("failed write to %h returned data %h, expected zero", access_address, reg_rdata));
      return;
    end
    tb_check(reg_error === 1'b0, $sformatf("%s of register %h completed with reg_error", access_write ? "write" : "read", access_address));
    if (!access_write) begin
      register_reads++;
      if (access_address == REG_ERROR_LOG) begin
        bit matched = 0;
        string why = "";
        foreach (heads[i]) begin
          string reason;
          if (model.log_entry_matches(heads[i], reg_rdata, reason))
            matched = 1;
          else
            why = reason;
        end
        tb_check(matched, $sformatf("ERROR_LOG read %h: %s", reg_rdata, why));
      end else begin
        for (int i = 0; i < field_count; i++) begin
          int value = (reg_rdata >> field_lsb[i]) & ((64'd1 << field_width[i]) - 1);
          tb_check(value >= field_low[i] && value <= field_high[i],
                   $sformatf("register %h bits [%0d:%0d] read %0d, expected %0d%s", access_address,
                             field_lsb[i] + field_width[i] - 1, field_lsb[i], value, field_low[i],
                             field_high[i] != field_low[i] ? $sformatf(" to %0d", field_high[i]) : ""));
        end
      end
    end
    model.register_access_done(access_write, access_address, access_wdata, reg_rdata);
  endfunction

  always @(posedge reg_sample) begin
    bit irq_certain;
    bit irq_now;
    if (reg_rst_n !== 1'b1) begin
      reg_reset_samples++;
      reg_judging = 1;
      if (reg_reset_samples >= 2) begin
        tb_check(reg_ack === 1'b0, "reg_ack not low while reg_rst_n is asserted");
        tb_check(reg_error === 1'b0, "reg_error not low while reg_rst_n is asserted");
        tb_check(reg_rdata === 32'd0, "reg_rdata not zero while reg_rst_n is asserted");
        tb_check(reg_irq === 1'b0, "reg_irq not low while reg_rst_n is asserted");
      end
      if (reg_state == REG_WAIT_ACK && access_open)
        model.register_access_abandoned(access_write, access_address, access_wdata);
      reg_state = REG_IDLE;
      access_open = 0;
      irq_stable = 0;
    end else if (reg_judging) begin
      reg_reset_samples = 0;
      tb_check(!$isunknown({reg_ack, reg_irq}), "reg_ack or reg_irq unknown after reset");
      case (reg_state)
        REG_IDLE: begin
          tb_check(reg_ack === 1'b0, "reg_ack high with no access under way");
          tb_check(reg_error === 1'b0, "reg_error high with no access under way");
          if (reg_req === 1'b1) begin
            open_access();
            reg_wait = 0;
            reg_state = REG_WAIT_ACK;
          end
        end
        REG_WAIT_ACK: begin
          if (reg_ack === 1'b1) begin
            tb_check(!$isunknown({reg_error, reg_rdata}), "reg_error or reg_rdata unknown with reg_ack");
            close_access();
            reg_state = REG_WAIT_DROP;
          end else begin
            reg_wait++;
            if (reg_wait == REG_ACK_BOUND)
              tb_fail($sformatf("no reg_ack %0d reg_clk cycles after the request to %h", REG_ACK_BOUND, access_address));
          end
        end
        REG_WAIT_DROP: begin
          if (reg_req === 1'b1) begin
            tb_check(reg_ack === 1'b1, "reg_ack fell while reg_req was still high");
          end else begin
            reg_wait = 0;
            reg_state = REG_WAIT_LOW;
          end
        end
        default: begin
          if (reg_ack === 1'b0) begin
            reg_state = REG_IDLE;
          end else begin
            reg_wait++;
            if (reg_wait == REG_ACK_BOUND)
              tb_fail("reg_ack stays high after reg_req fell");
          end
        end
      endcase

      // The interrupt is judged once the expected level has held long enough to cross domains.
      // An access that can move it is excluded until its acknowledge, since the block acts on it earlier.
      irq_now = model.irq_expected(irq_certain);
      if (reg_state == REG_WAIT_ACK && (access_address == REG_ERROR_LOG || (access_write && access_address inside {REG_CONTROL, REG_STATUS, REG_UNCORRECTED})))
        irq_certain = 0;
      if (!irq_certain || irq_now != irq_last)
        irq_stable = 0;
      else
        irq_stable++;
      irq_last = irq_now;
      if (irq_stable >= IRQ_BOUND)
        tb_check(reg_irq === irq_now, $sformatf("reg_irq %0d, expected %0d with %s", reg_irq, irq_now, model.irq_sources()));
    end
  end

endmodule
