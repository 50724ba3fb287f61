// Remote memory access read cache of the NIC, one per host link.
module rmac #(
  parameter int TRACKER_DEPTH = 24
) (
  // CLOCKS, RESETS, SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LOOKUP
  input  logic         lk_valid,
  input  logic [47:0]  lk_addr,
  input  logic [7:0]   lk_ctx,
  input  logic [1:0]   lk_tc,
  input  logic [5:0]   lk_id,
  output logic         lk_ready,

  // WRITE-THROUGH
  input  logic         wt_valid,
  input  logic [47:6]  wt_addr,
  input  logic [7:0]   wt_ctx,
  input  logic [511:0] wt_data,
  input  logic [63:0]  wt_be,
  output logic         wt_ready,

  // RESPONSE
  input  logic         rsp_ready,
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic         rsp_err,
  output logic [511:0] rsp_data,

  // FILL REQUEST
  input  logic         fr_ready,
  output logic         fr_valid,
  output logic [47:6]  fr_addr,
  output logic [7:0]   fr_ctx,
  output logic [1:0]   fr_tc,
  output logic [6:0]   fr_tag,

  // FILL DATA
  input  logic         fd_valid,
  input  logic [6:0]   fd_tag,
  input  logic         fd_err,
  input  logic [511:0] fd_data,
  output logic         fd_ready,

  // FLUSH COMMAND
  input  logic         fl_valid,
  input  logic         fl_op,
  input  logic [7:0]   fl_ctx,
  input  logic [47:6]  fl_base,
  input  logic [47:6]  fl_limit,
  output logic         fl_ready,

  // HOST WRITE
  input  logic         hw_ready,
  output logic         hw_valid,
  output logic [47:6]  hw_addr,
  output logic [7:0]   hw_ctx,
  output logic [511:0] hw_data,
  output logic [63:0]  hw_be,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // RESETS
  logic         core_early_rst;
  logic         core_rst;
  logic         reg_early_rst;
  logic         reg_rst;

  // PIPELINE
  logic         t_flush;
  logic         t_range;
  logic [41:0]  t_line;
  logic [41:0]  t_limit;
  logic [7:0]   t_ctx;
  logic         t_in_range;
  logic [3:0]   t_epoch_current;
  logic         c_lookup;
  logic         c_wt_read;
  logic         c_flush;
  logic         c_range;
  logic         c_install;
  logic         c_fill_response;
  logic         c_sweep;
  logic         c_range_last;
  logic         c_pass_last;
  logic         c_hit;
  logic         c_in_range;
  logic [41:0]  c_line;
  logic [41:0]  c_limit;
  logic [7:0]   c_ctx;
  logic [1:0]   c_tc;
  logic [3:0]   c_epoch;
  logic [5:0]   c_id;
  logic [3:0][45:0] tag_words;
  logic         clear_valid;
  logic [7:0]   clear_set;
  logic [3:0]   clear_range;
  logic [3:0]   clear_ways;

  // FILL TRACKER
  logic         install_req;
  logic         install_grant;
  logic [41:0]  install_line;
  logic [7:0]   install_ctx;
  logic [3:0]   install_epoch;
  logic         install_commit;
  logic         install_last;
  logic         response_req;
  logic         response_grant;
  logic [5:0]   response_id;
  logic         response_last;
  logic         request_push;
  logic [6:0]   request_tag;
  logic         fill_discard;
  logic         fill_done;
  logic [5:0]   free_entries;

  // INVALIDATION ENGINE
  logic         flush_req;
  logic         flush_grant;
  logic         flush_range;
  logic [7:0]   flush_ctx;
  logic [41:0]  flush_base;
  logic [41:0]  flush_limit;
  logic         sweep_pending;
  logic         sweep_grant;
  logic [7:0]   sweep_set;
  logic         sweep_range_last;
  logic         sweep_pass_last;
  logic         status_sweep_active;
  logic         status_range_active;
  logic         status_flush_waiting;
  logic [3:0]   status_bumps;

  // HOST INTERFACE
  logic         fill_load;
  logic         fill_full;
  logic [6:0]   fill_tag;
  logic         fill_err;
  logic         push_slot;
  logic [3:0]   queue_count;
  logic         write_busy;

  // SLICE CONTROL
  logic [3:0]   data_enable;
  logic         data_write;
  logic [7:0]   data_set;
  logic         write_from_fill;
  logic [1:0]   data_way;
  logic         data_fill;
  logic         merge_load;
  logic         hw_load;
  logic         wt_load;
  logic [4:0]   store_load;
  logic         out_load;
  logic [2:0]   store_read_pointer_next;
  logic         store_nonempty_next;

  // EVENTS
  logic         ev_lookup;
  logic         ev_hit;
  logic         ev_merge;
  logic         ev_allocate;
  logic         ev_nonalloc;
  logic         ev_fill_installed;
  logic         ev_poisoned_discarded;
  logic         ev_fill_error;
  logic         ev_stray_fill;
  logic         ev_write_through;
  logic         ev_write_hit;
  logic         ev_flush;

  // The scan chains are stitched by the flow.
  assign scan_out = 16'b0;

  rmac_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .early_rst (core_early_rst),
    .rst       (core_rst)
  );

  rmac_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .early_rst (reg_early_rst),
    .rst       (reg_rst)
  );

  // LOOKUP PIPELINE
  rmac_lookup u_lookup (
    .clk                (core_clk),
    .rst                (core_rst),
    .early_rst          (core_early_rst),
    .lk_valid           (lk_valid),
    .lk_line            (lk_addr[47:6]),
    .lk_ctx             (lk_ctx),
    .lk_tc              (lk_tc),
    .lk_id              (lk_id),
    .lk_ready           (lk_ready),
    .wt_valid           (wt_valid),
    .wt_addr            (wt_addr),
    .wt_ctx             (wt_ctx),
    .wt_ready           (wt_ready),
    .wt_load            (wt_load),
    .rsp_ready          (rsp_ready),
    .rsp_valid          (rsp_valid),
    .rsp_id             (rsp_id),
    .rsp_err            (rsp_err),
    .data_enable        (data_enable),
    .data_write         (data_write),
    .data_set           (data_set),
    .write_from_fill    (write_from_fill),
    .data_way           (data_way),
    .data_fill          (data_fill),
    .merge_load         (merge_load),
    .hw_load            (hw_load),
    .store_load         (store_load),
    .out_load           (out_load),
    .store_read_pointer_next (store_read_pointer_next),
    .store_nonempty_next (store_nonempty_next),
    .t_flush            (t_flush),
    .t_range            (t_range),
    .t_line             (t_line),
    .t_limit            (t_limit),
    .t_ctx              (t_ctx),
    .t_in_range         (t_in_range),
    .t_epoch_current    (t_epoch_current),
    .c_lookup           (c_lookup),
    .c_wt_read          (c_wt_read),
    .c_flush            (c_flush),
    .c_range            (c_range),
    .c_install          (c_install),
    .c_fill_response    (c_fill_response),
    .c_sweep            (c_sweep),
    .c_range_last       (c_range_last),
    .c_pass_last        (c_pass_last),
    .c_hit              (c_hit),
    .c_in_range         (c_in_range),
    .c_line             (c_line),
    .c_limit            (c_limit),
    .c_ctx              (c_ctx),
    .c_tc               (c_tc),
    .c_epoch            (c_epoch),
    .c_id               (c_id),
    .tag_words          (tag_words),
    .clear_valid        (clear_valid),
    .clear_set          (clear_set),
    .clear_range        (clear_range),
    .clear_ways         (clear_ways),
    .install_req        (install_req),
    .install_grant      (install_grant),
    .install_line       (install_line),
    .install_ctx        (install_ctx),
    .install_epoch      (install_epoch),
    .install_commit     (install_commit),
    .install_last       (install_last),
    .response_req       (response_req),
    .response_grant     (response_grant),
    .response_id        (response_id),
    .response_last      (response_last),
    .fill_err           (fill_err),
    .fill_done          (fill_done),
    .flush_req          (flush_req),
    .flush_grant        (flush_grant),
    .flush_range        (flush_range),
    .flush_ctx          (flush_ctx),
    .flush_base         (flush_base),
    .flush_limit        (flush_limit),
    .sweep_pending      (sweep_pending),
    .sweep_grant        (sweep_grant),
    .sweep_set          (sweep_set),
    .sweep_range_last   (sweep_range_last),
    .sweep_pass_last    (sweep_pass_last),
    .queue_count        (queue_count),
    .write_busy         (write_busy),
    .push_slot          (push_slot),
    .ev_lookup          (ev_lookup),
    .ev_hit             (ev_hit),
    .ev_write_through   (ev_write_through),
    .ev_write_hit       (ev_write_hit),
    .ev_flush           (ev_flush)
  );

  // FILL TRACKER
  rmac_fill_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .early_rst             (core_early_rst),
    .t_flush               (t_flush),
    .t_range               (t_range),
    .t_line                (t_line),
    .t_limit               (t_limit),
    .t_ctx                 (t_ctx),
    .c_lookup              (c_lookup),
    .c_wt_read             (c_wt_read),
    .c_flush               (c_flush),
    .c_install             (c_install),
    .c_fill_response       (c_fill_response),
    .c_hit                 (c_hit),
    .c_in_range            (c_in_range),
    .c_line                (c_line),
    .c_ctx                 (c_ctx),
    .c_epoch               (c_epoch),
    .c_id                  (c_id),
    .install_commit        (install_commit),
    .install_last          (install_last),
    .request_push          (request_push),
    .request_tag           (request_tag),
    .fill_full             (fill_full),
    .fill_tag              (fill_tag),
    .fill_err              (fill_err),
    .fill_done             (fill_done),
    .fill_discard          (fill_discard),
    .install_req           (install_req),
    .install_grant         (install_grant),
    .install_line          (install_line),
    .install_ctx           (install_ctx),
    .install_epoch         (install_epoch),
    .response_req          (response_req),
    .response_grant        (response_grant),
    .response_id           (response_id),
    .response_last         (response_last),
    .free_entries          (free_entries),
    .ev_merge              (ev_merge),
    .ev_allocate           (ev_allocate),
    .ev_nonalloc           (ev_nonalloc),
    .ev_fill_installed     (ev_fill_installed),
    .ev_poisoned_discarded (ev_poisoned_discarded),
    .ev_fill_error         (ev_fill_error),
    .ev_stray_fill         (ev_stray_fill)
  );

  // INVALIDATION ENGINE
  rmac_invalidate u_invalidate (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .early_rst            (core_early_rst),
    .fl_valid             (fl_valid),
    .fl_op                (fl_op),
    .fl_ctx               (fl_ctx),
    .fl_base              (fl_base),
    .fl_limit             (fl_limit),
    .fl_ready             (fl_ready),
    .flush_req            (flush_req),
    .flush_grant          (flush_grant),
    .flush_range          (flush_range),
    .flush_ctx            (flush_ctx),
    .flush_base           (flush_base),
    .flush_limit          (flush_limit),
    .sweep_pending        (sweep_pending),
    .sweep_grant          (sweep_grant),
    .sweep_set            (sweep_set),
    .sweep_range_last     (sweep_range_last),
    .sweep_pass_last      (sweep_pass_last),
    .t_flush              (t_flush),
    .t_range              (t_range),
    .t_line               (t_line),
    .t_ctx                (t_ctx),
    .t_in_range           (t_in_range),
    .t_epoch              (t_epoch_current),
    .c_flush              (c_flush),
    .c_range              (c_range),
    .c_sweep              (c_sweep),
    .c_range_last         (c_range_last),
    .c_pass_last          (c_pass_last),
    .c_line               (c_line),
    .c_limit              (c_limit),
    .c_ctx                (c_ctx),
    .c_epoch              (c_epoch),
    .tag_words            (tag_words),
    .clear_valid          (clear_valid),
    .clear_set            (clear_set),
    .clear_range          (clear_range),
    .clear_ways           (clear_ways),
    .status_sweep_active  (status_sweep_active),
    .status_range_active  (status_range_active),
    .status_flush_waiting (status_flush_waiting),
    .status_bumps         (status_bumps)
  );

  // HOST INTERFACE
  rmac_host_if u_host_if (
    .clk          (core_clk),
    .rst          (core_rst),
    .early_rst    (core_early_rst),
    .fd_valid     (fd_valid),
    .fd_tag       (fd_tag),
    .fd_err       (fd_err),
    .fd_ready     (fd_ready),
    .fill_load    (fill_load),
    .fill_full    (fill_full),
    .fill_tag     (fill_tag),
    .fill_err     (fill_err),
    .fill_release (fill_discard || fill_done),
    .push_slot    (push_slot),
    .push_valid   (request_push || c_wt_read),
    .push_write   (c_wt_read),
    .push_line    (c_line),
    .push_ctx     (c_ctx),
    .push_tc      (c_tc),
    .push_tag     (request_tag),
    .queue_count  (queue_count),
    .write_busy   (write_busy),
    .fr_ready     (fr_ready),
    .fr_valid     (fr_valid),
    .fr_addr      (fr_addr),
    .fr_ctx       (fr_ctx),
    .fr_tc        (fr_tc),
    .fr_tag       (fr_tag),
    .hw_ready     (hw_ready),
    .hw_valid     (hw_valid),
    .hw_addr      (hw_addr),
    .hw_ctx       (hw_ctx)
  );

  // REGISTER PORT
  rmac_regs #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_regs (
    .reg_clk               (reg_clk),
    .reg_early_rst         (reg_early_rst),
    .reg_rst               (reg_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .status_free_entries   (free_entries),
    .status_sweep_active   (status_sweep_active),
    .status_range_active   (status_range_active),
    .status_flush_waiting  (status_flush_waiting),
    .status_bumps          (status_bumps),
    .ev_lookup             (ev_lookup),
    .ev_hit                (ev_hit),
    .ev_merge              (ev_merge),
    .ev_allocate           (ev_allocate),
    .ev_nonalloc           (ev_nonalloc),
    .ev_fill_installed     (ev_fill_installed),
    .ev_poisoned_discarded (ev_poisoned_discarded),
    .ev_fill_error         (ev_fill_error),
    .ev_stray_fill         (ev_stray_fill),
    .ev_write_through      (ev_write_through),
    .ev_write_hit          (ev_write_hit),
    .ev_flush              (ev_flush)
  );

  // SLICE 0
  logic [127:0] merged_line_s0;
  logic [127:0] read_line_s0;
  logic [127:0] write_line_s0;
  logic [3:0][127:0] read_data_s0;

  rmac_merge_slice u_merge_s0 (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .wt_load     (wt_load),
    .wt_data     (wt_data[127:0]),
    .wt_be       (wt_be[15:0]),
    .merge_load  (merge_load),
    .read_line   (read_line_s0),
    .merged_line (merged_line_s0),
    .hw_load     (hw_load),
    .hw_data     (hw_data[127:0]),
    .hw_be       (hw_be[15:0])
  );

  rmac_response_slice u_slice_s0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .fill_load       (fill_load),
    .fd_data         (fd_data[127:0]),
    .write_from_fill (write_from_fill),
    .merged_line     (merged_line_s0),
    .write_line      (write_line_s0),
    .read_data       (read_data_s0),
    .data_way        (data_way),
    .data_fill       (data_fill),
    .read_line       (read_line_s0),
    .store_load      (store_load),
    .out_load        (out_load),
    .read_pointer_next (store_read_pointer_next),
    .store_nonempty_next (store_nonempty_next),
    .rsp_data        (rsp_data[127:0])
  );

  rmac_sram_data u_data_w0_s0 (
    .clk        (core_clk),
    .enable     (data_enable[0]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s0),
    .read_data  (read_data_s0[0])
  );

  rmac_sram_data u_data_w1_s0 (
    .clk        (core_clk),
    .enable     (data_enable[1]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s0),
    .read_data  (read_data_s0[1])
  );

  rmac_sram_data u_data_w2_s0 (
    .clk        (core_clk),
    .enable     (data_enable[2]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s0),
    .read_data  (read_data_s0[2])
  );

  rmac_sram_data u_data_w3_s0 (
    .clk        (core_clk),
    .enable     (data_enable[3]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s0),
    .read_data  (read_data_s0[3])
  );

  // SLICE 1
  logic [127:0] merged_line_s1;
  logic [127:0] read_line_s1;
  logic [127:0] write_line_s1;
  logic [3:0][127:0] read_data_s1;

  rmac_merge_slice u_merge_s1 (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .wt_load     (wt_load),
    .wt_data     (wt_data[255:128]),
    .wt_be       (wt_be[31:16]),
    .merge_load  (merge_load),
    .read_line   (read_line_s1),
    .merged_line (merged_line_s1),
    .hw_load     (hw_load),
    .hw_data     (hw_data[255:128]),
    .hw_be       (hw_be[31:16])
  );

  rmac_response_slice u_slice_s1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .fill_load       (fill_load),
    .fd_data         (fd_data[255:128]),
    .write_from_fill (write_from_fill),
    .merged_line     (merged_line_s1),
    .write_line      (write_line_s1),
    .read_data       (read_data_s1),
    .data_way        (data_way),
    .data_fill       (data_fill),
    .read_line       (read_line_s1),
    .store_load      (store_load),
    .out_load        (out_load),
    .read_pointer_next (store_read_pointer_next),
    .store_nonempty_next (store_nonempty_next),
    .rsp_data        (rsp_data[255:128])
  );

  rmac_sram_data u_data_w0_s1 (
    .clk        (core_clk),
    .enable     (data_enable[0]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s1),
    .read_data  (read_data_s1[0])
  );

  rmac_sram_data u_data_w1_s1 (
    .clk        (core_clk),
    .enable     (data_enable[1]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s1),
    .read_data  (read_data_s1[1])
  );

  rmac_sram_data u_data_w2_s1 (
    .clk        (core_clk),
    .enable     (data_enable[2]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s1),
    .read_data  (read_data_s1[2])
  );

  rmac_sram_data u_data_w3_s1 (
    .clk        (core_clk),
    .enable     (data_enable[3]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s1),
    .read_data  (read_data_s1[3])
  );

  // SLICE 2
  logic [127:0] merged_line_s2;
  logic [127:0] read_line_s2;
  logic [127:0] write_line_s2;
  logic [3:0][127:0] read_data_s2;

  rmac_merge_slice u_merge_s2 (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .wt_load     (wt_load),
    .wt_data     (wt_data[383:256]),
    .wt_be       (wt_be[47:32]),
    .merge_load  (merge_load),
    .read_line   (read_line_s2),
    .merged_line (merged_line_s2),
    .hw_load     (hw_load),
    .hw_data     (hw_data[383:256]),
    .hw_be       (hw_be[47:32])
  );

  rmac_response_slice u_slice_s2 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .fill_load       (fill_load),
    .fd_data         (fd_data[383:256]),
    .write_from_fill (write_from_fill),
    .merged_line     (merged_line_s2),
    .write_line      (write_line_s2),
    .read_data       (read_data_s2),
    .data_way        (data_way),
    .data_fill       (data_fill),
    .read_line       (read_line_s2),
    .store_load      (store_load),
    .out_load        (out_load),
    .read_pointer_next (store_read_pointer_next),
    .store_nonempty_next (store_nonempty_next),
    .rsp_data        (rsp_data[383:256])
  );

  rmac_sram_data u_data_w0_s2 (
    .clk        (core_clk),
    .enable     (data_enable[0]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s2),
    .read_data  (read_data_s2[0])
  );

  rmac_sram_data u_data_w1_s2 (
    .clk        (core_clk),
    .enable     (data_enable[1]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s2),
    .read_data  (read_data_s2[1])
  );

  rmac_sram_data u_data_w2_s2 (
    .clk        (core_clk),
    .enable     (data_enable[2]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s2),
    .read_data  (read_data_s2[2])
  );

  rmac_sram_data u_data_w3_s2 (
    .clk        (core_clk),
    .enable     (data_enable[3]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s2),
    .read_data  (read_data_s2[3])
  );

  // SLICE 3
  logic [127:0] merged_line_s3;
  logic [127:0] read_line_s3;
  logic [127:0] write_line_s3;
  logic [3:0][127:0] read_data_s3;

  rmac_merge_slice u_merge_s3 (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .wt_load     (wt_load),
    .wt_data     (wt_data[511:384]),
    .wt_be       (wt_be[63:48]),
    .merge_load  (merge_load),
    .read_line   (read_line_s3),
    .merged_line (merged_line_s3),
    .hw_load     (hw_load),
    .hw_data     (hw_data[511:384]),
    .hw_be       (hw_be[63:48])
  );

  rmac_response_slice u_slice_s3 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .fill_load       (fill_load),
    .fd_data         (fd_data[511:384]),
    .write_from_fill (write_from_fill),
    .merged_line     (merged_line_s3),
    .write_line      (write_line_s3),
    .read_data       (read_data_s3),
    .data_way        (data_way),
    .data_fill       (data_fill),
    .read_line       (read_line_s3),
    .store_load      (store_load),
    .out_load        (out_load),
    .read_pointer_next (store_read_pointer_next),
    .store_nonempty_next (store_nonempty_next),
    .rsp_data        (rsp_data[511:384])
  );

  rmac_sram_data u_data_w0_s3 (
    .clk        (core_clk),
    .enable     (data_enable[0]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s3),
    .read_data  (read_data_s3[0])
  );

  rmac_sram_data u_data_w1_s3 (
    .clk        (core_clk),
    .enable     (data_enable[1]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s3),
    .read_data  (read_data_s3[1])
  );

  rmac_sram_data u_data_w2_s3 (
    .clk        (core_clk),
    .enable     (data_enable[2]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s3),
    .read_data  (read_data_s3[2])
  );

  rmac_sram_data u_data_w3_s3 (
    .clk        (core_clk),
    .enable     (data_enable[3]),
    .write      (data_write),
    .set_index  (data_set),
    .write_data (write_line_s3),
    .read_data  (read_data_s3[3])
  );

endmodule
