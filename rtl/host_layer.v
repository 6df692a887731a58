// Host-side transaction layer of one DDR5 subchannel of a persistent-memory DIMM controller.
module host_layer #(
  parameter READ_TAGS = 128
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  // PHY COMMAND AND RESPONSE
  input          phy_cmd_valid,
  input  [63:0]  phy_cmd,
  output         phy_ready,
  output         phy_resp_valid,
  output [15:0]  phy_resp,

  // PHY WRITE DATA
  input          phy_wrdata_valid,
  input  [319:0] phy_wrdata,
  input  [39:0]  phy_wrcrc,

  // PHY READ DATA
  output         phy_rddata_valid,
  output [319:0] phy_rddata,
  output [39:0]  phy_rdcrc,
  output         phy_rddata_poison,

  // MEDIA REQUEST
  output         media_req_valid,
  input          media_req_ready,
  output         media_req_write,
  output [6:0]   media_req_tag,
  output [39:0]  media_req_addr,
  output         media_req_poison,
  output         media_req_last,
  output [319:0] media_req_data,

  // MEDIA RESPONSE
  input          media_rsp_valid,
  output         media_rsp_ready,
  input          media_rsp_write,
  input  [6:0]   media_rsp_tag,
  input          media_rsp_last,
  input          media_rsp_poison,
  input  [319:0] media_rsp_data,

  // REGISTER PORT
  input          reg_req,
  input          reg_write,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output         reg_error,
  output [31:0]  reg_rdata,
  output         reg_irq,

  // SCAN
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // RESETS
  // A second clk synchronizer gates only the five handshake outputs, to keep that net short.
  wire reset_n;
  wire port_reset_n;
  wire reg_reset_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (port_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_reset_n)
  );

  // COMMAND DECODE
  wire         link_up;
  wire         cmd_valid;
  wire [2:0]   cmd_opcode;
  wire [1:0]   cmd_confirm;
  wire         read_accept;
  wire [7:0]   read_id;
  wire [39:0]  read_address;
  wire         write_accept;
  wire         write_refuse;
  wire [39:0]  write_address;
  wire         flush_accept;
  wire         announce_valid;
  wire         announce_poison;
  wire [7:0]   announce_read_id;
  wire         entry_freed;
  wire         fence_done;
  wire         fence_failed;
  wire         error_pulse;
  wire         announce_shown;
  wire         fence_shown;
  wire         event_credit;
  wire [7:0]   event_credit_name;
  wire         event_opcode;

  command_decode #(
    .READ_TAGS (READ_TAGS)
  ) u_command_decode (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .phy_cmd_valid     (phy_cmd_valid),
    .phy_cmd           (phy_cmd),
    .phy_ready         (phy_ready),
    .phy_resp_valid    (phy_resp_valid),
    .phy_resp          (phy_resp),
    .link_up           (link_up),
    .cmd_valid         (cmd_valid),
    .cmd_opcode        (cmd_opcode),
    .cmd_confirm       (cmd_confirm),
    .read_accept       (read_accept),
    .read_id           (read_id),
    .read_address      (read_address),
    .write_accept      (write_accept),
    .write_refuse      (write_refuse),
    .write_address     (write_address),
    .flush_accept      (flush_accept),
    .announce_valid    (announce_valid),
    .announce_poison   (announce_poison),
    .announce_read_id  (announce_read_id),
    .entry_freed       (entry_freed),
    .fence_done        (fence_done),
    .fence_failed      (fence_failed),
    .error_pulse       (error_pulse),
    .announce_shown    (announce_shown),
    .fence_shown       (fence_shown),
    .event_credit      (event_credit),
    .event_credit_name (event_credit_name),
    .event_opcode      (event_opcode)
  );

  // READ TAGS
  wire         wait_pending;
  wire [39:0]  wait_address;
  wire         bypass_ready;
  wire         bypass_fire;
  wire [6:0]   bypass_tag;
  wire         handoff_valid;
  wire [6:0]   handoff_tag;
  wire [6:0]   response_tag;
  wire         response_outstanding;
  wire         release_valid;
  wire [6:0]   release_tag;
  wire         check_claim;
  wire         check_read;
  wire [6:0]   check_tag;
  wire         check_valid;
  wire [16:0]  check_payload;
  wire         check_result_valid;
  wire [16:0]  check_result_payload;
  wire         check_result_poison;
  wire         tag_dispatch_valid;
  wire [6:0]   tag_dispatch_tag;
  wire         tag_dispatch_grant;
  wire         tag_result_valid;
  wire [6:0]   tag_result_tag;
  wire [39:0]  tag_result_address;
  wire         tag_result_uncorrectable;
  wire [6:0]   lookup_tag;
  wire [7:0]   lookup_read_id;
  wire         outstanding_set;
  wire [6:0]   outstanding_tag;
  wire         inject_read_arm;
  wire         inject_write_arm;
  wire         inject_double;
  wire         inject_read_done;
  wire         inject_write_done;
  wire         event_read_table;
  wire [6:0]   event_read_table_tag;
  wire         corrected_read;
  wire [7:0]   free_tags;

  read_tags #(
    .READ_TAGS (READ_TAGS)
  ) u_read_tags (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .read_accept          (read_accept),
    .read_id              (read_id),
    .read_address         (read_address),
    .wait_pending         (wait_pending),
    .wait_address         (wait_address),
    .bypass_ready         (bypass_ready),
    .bypass_fire          (bypass_fire),
    .bypass_tag           (bypass_tag),
    .handoff_valid        (handoff_valid),
    .handoff_tag          (handoff_tag),
    .response_tag         (response_tag),
    .response_outstanding (response_outstanding),
    .release_valid        (release_valid),
    .release_tag          (release_tag),
    .check_claim          (check_claim),
    .check_read           (check_read),
    .check_tag            (check_tag),
    .check_valid          (check_valid),
    .check_payload        (check_payload),
    .result_valid         (check_result_valid),
    .result_payload       (check_result_payload),
    .result_poison        (check_result_poison),
    .dispatch_valid          (tag_dispatch_valid),
    .dispatch_tag            (tag_dispatch_tag),
    .dispatch_grant          (tag_dispatch_grant),
    .dispatch_result_valid   (tag_result_valid),
    .dispatch_result_tag     (tag_result_tag),
    .dispatch_result_address (tag_result_address),
    .dispatch_result_uncorrectable (tag_result_uncorrectable),
    .lookup_tag           (lookup_tag),
    .lookup_read_id       (lookup_read_id),
    .outstanding_set      (outstanding_set),
    .outstanding_tag      (outstanding_tag),
    .inject_arm           (inject_read_arm),
    .inject_double        (inject_double),
    .inject_done          (inject_read_done),
    .event_table          (event_read_table),
    .event_table_tag      (event_read_table_tag),
    .event_corrected      (corrected_read),
    .free_tags            (free_tags)
  );

  // READ BUFFER, SEND CONTROL AND READ RETURN
  wire         read_phase;
  wire         fill_valid;
  wire         fill_accept;
  wire         fill_bank;
  wire [6:0]   fill_entry;
  wire [319:0] fill_data;
  wire         flag_write_valid;
  wire [6:0]   flag_write_entry;
  wire         flag_write_poison;
  wire         flag_write_zero;
  wire [6:0]   flag_entry;
  wire         flag_poison;
  wire         flag_zero;
  wire         drain0_valid;
  wire [6:0]   drain0_entry;
  wire         drain1_valid;
  wire [6:0]   drain1_entry;
  wire [319:0] read_bank0_data;
  wire [319:0] read_bank1_data;
  wire         capture0;
  wire         capture1;
  wire         beat0_load;
  wire         beat1_load;
  wire         burst_poison;
  wire         burst_zero;
  wire [7:0]   head_pointer;
  wire         event_send;
  wire         event_confirm;

  read_buffer u_read_buffer (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .read_phase        (read_phase),
    .fill_valid        (fill_valid),
    .fill_accept       (fill_accept),
    .fill_bank         (fill_bank),
    .fill_entry        (fill_entry),
    .fill_data         (fill_data),
    .flag_write_valid  (flag_write_valid),
    .flag_write_entry  (flag_write_entry),
    .flag_write_poison (flag_write_poison),
    .flag_write_zero   (flag_write_zero),
    .flag_entry        (flag_entry),
    .flag_poison       (flag_poison),
    .flag_zero         (flag_zero),
    .drain0_valid      (drain0_valid),
    .drain0_entry      (drain0_entry),
    .drain1_valid      (drain1_valid),
    .drain1_entry      (drain1_entry),
    .bank0_data        (read_bank0_data),
    .bank1_data        (read_bank1_data)
  );

  send_control u_send_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_opcode     (cmd_opcode),
    .cmd_confirm    (cmd_confirm),
    .announce_shown (announce_shown),
    .read_phase     (read_phase),
    .drain0_valid   (drain0_valid),
    .drain0_entry   (drain0_entry),
    .drain1_valid   (drain1_valid),
    .drain1_entry   (drain1_entry),
    .flag_entry     (flag_entry),
    .flag_poison    (flag_poison),
    .flag_zero      (flag_zero),
    .capture0       (capture0),
    .capture1       (capture1),
    .beat0_load     (beat0_load),
    .beat1_load     (beat1_load),
    .burst_poison   (burst_poison),
    .burst_zero     (burst_zero),
    .head_pointer   (head_pointer),
    .event_send     (event_send),
    .event_confirm  (event_confirm)
  );

  read_return u_read_return (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_reset_n      (port_reset_n),
    .scan_en           (scan_en),
    .bank0_data        (read_bank0_data),
    .bank1_data        (read_bank1_data),
    .capture0          (capture0),
    .capture1          (capture1),
    .beat0_load        (beat0_load),
    .beat1_load        (beat1_load),
    .burst_poison      (burst_poison),
    .burst_zero        (burst_zero),
    .phy_rddata_valid  (phy_rddata_valid),
    .phy_rddata        (phy_rddata),
    .phy_rdcrc         (phy_rdcrc),
    .phy_rddata_poison (phy_rddata_poison)
  );

  // MEDIA RESPONSE
  wire         inject_valid;
  wire [6:0]   inject_tag;
  wire [7:0]   inject_read_id;
  wire         inject_accept;
  wire         completion_valid;
  wire [6:0]   completion_entry;
  wire         event_response;
  wire [6:0]   event_response_tag;

  media_response u_media_response (
    .clk                (clk),
    .reset_n            (reset_n),
    .port_reset_n       (port_reset_n),
    .scan_en            (scan_en),
    .media_rsp_valid    (media_rsp_valid),
    .media_rsp_ready    (media_rsp_ready),
    .media_rsp_write    (media_rsp_write),
    .media_rsp_tag      (media_rsp_tag),
    .media_rsp_last     (media_rsp_last),
    .media_rsp_poison   (media_rsp_poison),
    .media_rsp_data     (media_rsp_data),
    .response_tag       (response_tag),
    .tag_outstanding    (response_outstanding),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .check_claim        (check_claim),
    .check_read         (check_read),
    .check_tag          (check_tag),
    .check_valid        (check_valid),
    .check_payload      (check_payload),
    .result_valid       (check_result_valid),
    .result_payload     (check_result_payload),
    .result_poison      (check_result_poison),
    .fill_valid         (fill_valid),
    .fill_accept        (fill_accept),
    .fill_bank          (fill_bank),
    .fill_entry         (fill_entry),
    .fill_data          (fill_data),
    .flag_write_valid   (flag_write_valid),
    .flag_write_entry   (flag_write_entry),
    .flag_write_poison  (flag_write_poison),
    .flag_write_zero    (flag_write_zero),
    .head_pointer       (head_pointer),
    .announce_valid     (announce_valid),
    .announce_poison    (announce_poison),
    .announce_read_id   (announce_read_id),
    .inject_valid       (inject_valid),
    .inject_tag         (inject_tag),
    .inject_read_id     (inject_read_id),
    .inject_accept      (inject_accept),
    .completion_valid   (completion_valid),
    .completion_entry   (completion_entry),
    .event_response     (event_response),
    .event_response_tag (event_response_tag)
  );

  // WRITE TABLE AND FENCES
  wire [3:0]   open_epoch;
  wire [6:0]   write_entry;
  wire         table_dispatch_valid;
  wire [6:0]   table_dispatch_entry;
  wire         table_result_valid;
  wire [6:0]   table_result_entry;
  wire [39:0]  table_result_address;
  wire         table_result_poison;
  wire         table_result_uncorrectable;
  wire         landed_valid;
  wire [6:0]   landed_entry;
  wire         landed_poison;
  wire         sent_set;
  wire [6:0]   sent_entry;
  wire         drop_valid;
  wire [6:0]   drop_entry;
  wire         drop_accept;
  wire         retire_valid;
  wire [3:0]   retire_epoch;
  wire         retire_failed;
  wire         event_write_table;
  wire [6:0]   event_write_table_entry;
  wire         event_completion;
  wire [6:0]   event_completion_entry;
  wire         corrected_write;
  wire [7:0]   free_entries;
  wire [3:0]   fences_outstanding;

  write_table u_write_table (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .write_accept         (write_accept),
    .write_address        (write_address),
    .write_epoch          (open_epoch),
    .write_entry          (write_entry),
    .dispatch_valid          (table_dispatch_valid),
    .dispatch_entry          (table_dispatch_entry),
    .result_valid         (table_result_valid),
    .result_entry         (table_result_entry),
    .result_address       (table_result_address),
    .result_poison        (table_result_poison),
    .result_uncorrectable (table_result_uncorrectable),
    .landed_valid         (landed_valid),
    .landed_entry         (landed_entry),
    .landed_poison        (landed_poison),
    .sent_set             (sent_set),
    .sent_entry           (sent_entry),
    .completion_valid     (completion_valid),
    .completion_entry     (completion_entry),
    .drop_valid           (drop_valid),
    .drop_entry           (drop_entry),
    .drop_accept          (drop_accept),
    .retire_valid         (retire_valid),
    .retire_epoch         (retire_epoch),
    .retire_failed        (retire_failed),
    .entry_freed          (entry_freed),
    .inject_arm           (inject_write_arm),
    .inject_double        (inject_double),
    .inject_done          (inject_write_done),
    .event_table          (event_write_table),
    .event_table_entry    (event_write_table_entry),
    .event_completion     (event_completion),
    .event_completion_entry (event_completion_entry),
    .event_corrected      (corrected_write),
    .free_entries         (free_entries)
  );

  fence_tracker u_fence_tracker (
    .clk                (clk),
    .reset_n            (reset_n),
    .write_accept       (write_accept),
    .flush_accept       (flush_accept),
    .open_epoch         (open_epoch),
    .retire_valid       (retire_valid),
    .retire_epoch       (retire_epoch),
    .retire_failed      (retire_failed),
    .fence_done         (fence_done),
    .fence_failed       (fence_failed),
    .fence_shown        (fence_shown),
    .fences_outstanding (fences_outstanding)
  );

  // WRITE DATA
  wire         write_fill_valid;
  wire         write_fill_bank;
  wire [6:0]   write_fill_entry;
  wire [319:0] write_fill_data;
  wire         event_data;
  wire         event_crc;
  wire [6:0]   event_crc_entry;
  wire [4:0]   event_crc_mask;
  wire         write_phase;
  wire         write_drain0_valid;
  wire [6:0]   write_drain0_entry;
  wire         write_drain1_valid;
  wire [6:0]   write_drain1_entry;
  wire [319:0] write_bank0_data;
  wire [319:0] write_bank1_data;

  write_receive u_write_receive (
    .clk              (clk),
    .reset_n          (reset_n),
    .link_up          (link_up),
    .phy_wrdata_valid (phy_wrdata_valid),
    .phy_wrdata       (phy_wrdata),
    .phy_wrcrc        (phy_wrcrc),
    .write_accept     (write_accept),
    .write_refuse     (write_refuse),
    .write_entry      (write_entry),
    .fill_valid       (write_fill_valid),
    .fill_bank        (write_fill_bank),
    .fill_entry       (write_fill_entry),
    .fill_data        (write_fill_data),
    .landed_valid     (landed_valid),
    .landed_entry     (landed_entry),
    .landed_poison    (landed_poison),
    .event_data       (event_data),
    .event_crc        (event_crc),
    .event_crc_entry  (event_crc_entry),
    .event_crc_mask   (event_crc_mask)
  );

  write_buffer u_write_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_phase  (write_phase),
    .fill_valid   (write_fill_valid),
    .fill_bank    (write_fill_bank),
    .fill_entry   (write_fill_entry),
    .fill_data    (write_fill_data),
    .drain0_valid (write_drain0_valid),
    .drain0_entry (write_drain0_entry),
    .drain1_valid (write_drain1_valid),
    .drain1_entry (write_drain1_entry),
    .bank0_data   (write_bank0_data),
    .bank1_data   (write_bank1_data)
  );

  // MEDIA REQUEST
  media_request #(
    .READ_TAGS (READ_TAGS)
  ) u_media_request (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .port_reset_n             (port_reset_n),
    .scan_en                  (scan_en),
    .media_req_valid          (media_req_valid),
    .media_req_ready          (media_req_ready),
    .media_req_write          (media_req_write),
    .media_req_tag            (media_req_tag),
    .media_req_addr           (media_req_addr),
    .media_req_poison         (media_req_poison),
    .media_req_last           (media_req_last),
    .media_req_data           (media_req_data),
    .order_read               (read_accept),
    .order_write              (write_accept),
    .write_entry              (write_entry),
    .handoff_valid            (handoff_valid),
    .handoff_tag              (handoff_tag),
    .wait_pending             (wait_pending),
    .wait_address             (wait_address),
    .bypass_ready             (bypass_ready),
    .bypass_fire              (bypass_fire),
    .bypass_tag               (bypass_tag),
    .landed_valid             (landed_valid),
    .tag_dispatch_valid          (tag_dispatch_valid),
    .tag_dispatch_tag            (tag_dispatch_tag),
    .tag_dispatch_grant          (tag_dispatch_grant),
    .tag_result_valid         (tag_result_valid),
    .tag_result_tag           (tag_result_tag),
    .tag_result_address       (tag_result_address),
    .tag_result_uncorrectable (tag_result_uncorrectable),
    .lookup_tag               (lookup_tag),
    .lookup_read_id           (lookup_read_id),
    .table_dispatch_valid        (table_dispatch_valid),
    .table_dispatch_entry        (table_dispatch_entry),
    .table_result_valid       (table_result_valid),
    .table_result_entry       (table_result_entry),
    .table_result_address     (table_result_address),
    .table_result_poison      (table_result_poison),
    .table_result_uncorrectable (table_result_uncorrectable),
    .write_phase              (write_phase),
    .drain0_valid             (write_drain0_valid),
    .drain0_entry             (write_drain0_entry),
    .drain1_valid             (write_drain1_valid),
    .drain1_entry             (write_drain1_entry),
    .bank0_data               (write_bank0_data),
    .bank1_data               (write_bank1_data),
    .outstanding_set          (outstanding_set),
    .outstanding_tag          (outstanding_tag),
    .sent_set                 (sent_set),
    .sent_entry               (sent_entry),
    .inject_valid             (inject_valid),
    .inject_tag               (inject_tag),
    .inject_read_id           (inject_read_id),
    .inject_accept            (inject_accept),
    .drop_valid               (drop_valid),
    .drop_entry               (drop_entry),
    .drop_accept              (drop_accept)
  );

  // REGISTERS
  wire         access_valid;
  wire         access_write;
  wire [11:0]  access_address;
  wire [31:0]  access_wdata;
  wire [31:0]  access_rdata;
  wire         access_error;
  wire         interrupt;

  register_file #(
    .READ_TAGS (READ_TAGS)
  ) u_register_file (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_wdata            (access_wdata),
    .access_rdata            (access_rdata),
    .access_error            (access_error),
    .event_credit            (event_credit),
    .event_credit_name       (event_credit_name),
    .event_send              (event_send),
    .event_confirm           (event_confirm),
    .event_opcode            (event_opcode),
    .event_data              (event_data),
    .event_crc               (event_crc),
    .event_crc_entry         (event_crc_entry),
    .event_crc_mask          (event_crc_mask),
    .event_read_table        (event_read_table),
    .event_read_table_tag    (event_read_table_tag),
    .event_write_table       (event_write_table),
    .event_write_table_entry (event_write_table_entry),
    .event_response          (event_response),
    .event_response_tag      (event_response_tag),
    .event_completion        (event_completion),
    .event_completion_entry  (event_completion_entry),
    .corrected_read          (corrected_read),
    .corrected_write         (corrected_write),
    .free_entries            (free_entries),
    .free_tags               (free_tags),
    .fences_outstanding      (fences_outstanding),
    .inject_read_arm         (inject_read_arm),
    .inject_write_arm        (inject_write_arm),
    .inject_double           (inject_double),
    .inject_read_done        (inject_read_done),
    .inject_write_done       (inject_write_done),
    .error_pulse             (error_pulse),
    .interrupt               (interrupt)
  );

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_reset_n    (reg_reset_n),
    .clk            (clk),
    .reset_n        (reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .interrupt      (interrupt)
  );

endmodule
