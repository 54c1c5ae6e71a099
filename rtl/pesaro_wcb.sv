module pesaro_wcb
  import wcb_pkg::*;
(
  // clocks, resets, test
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // fabric AXI4 write address
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  // fabric AXI4 write data
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,

  // fabric AXI4 write response
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,

  // fabric AXI4 read address
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  // fabric AXI4 read data
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // scheduler command
  output logic         sch_cmd_valid,
  input  logic         sch_cmd_ready,
  output logic         sch_cmd_write,
  output logic [22:0]  sch_cmd_addr,
  output logic [6:0]   sch_cmd_tag,

  // scheduler write data
  output logic         sch_wvalid,
  input  logic         sch_wready,
  output logic [127:0] sch_wdata,
  output logic [15:0]  sch_wmask,
  output logic         sch_wlast,

  // scheduler read return
  input  logic         sch_rvalid,
  input  logic [127:0] sch_rdata,
  input  logic [6:0]   sch_rtag,
  input  logic         sch_rlast,

  // configuration AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);


  // clocks and resets
  logic clk_cfg_int;
  logic core_rst_n;
  logic core_rst_sync_n;
  logic cfg_rst_n;
  logic cfg_rst_sync_n;
  logic cfg_in_reset;
  logic core_in_reset;

  // configuration
  logic        cfg_ecc_check;
  logic [5:0]  cfg_low_water;
  logic [15:0] cfg_idle_timeout;
  logic        flush_req_toggle;
  logic        flush_ack_toggle;

  // error collection
  logic        err_req_toggle;
  logic        err_ack_toggle;
  logic [15:0] err_ce_count;
  logic [15:0] err_ue_count;
  logic [15:0] err_poison_count;
  logic [15:0] err_stray_count;
  logic        err_log_valid;
  logic [22:0] err_log_line;
  logic [2:0]  err_log_word;
  logic [7:0]  err_log_syndrome;
  logic [1:0]  err_log_kind;
  logic [6:0]  err_log_tag;
  logic [1:0]  ce_events;
  logic [1:0]  ue_events;
  logic [1:0]  poison_events;
  logic        stray_event;
  logic        log_valid;
  logic [22:0] log_line;
  logic [2:0]  log_word;
  logic [7:0]  log_syndrome;
  logic [1:0]  log_kind;
  logic [6:0]  log_tag;

  // write beats
  logic                          beat_valid;
  logic                          beat_ready;
  logic [LINE_AW-1:0]            beat_line;
  logic [1:0]                    beat_index;
  logic [127:0]                  beat_data;
  logic [15:0]                   beat_mask;
  logic                          beat_last;
  logic                          burst_merged;
  logic [LINE_AW-1:0]            w1_line;
  logic                          w1_hazard;
  logic                          alloc_available;
  logic                          w2_lookup;
  logic [3:0][LINE_AW-1:0]       w2_line;
  logic [1:0]                    w2_beat;
  logic                          w2_hit;
  logic [WB_IDX_W-1:0]           w2_entry;
  logic                          w2_beat_written;
  logic                          w4_full;
  logic [WB_IDX_W-1:0]           w4_entry;
  logic [1:0]                    w4_beat;
  logic [2:0]                    flight_valid;
  logic [2:0][LINE_AW-1:0]       flight_line;
  logic                          data_wr_en;
  logic [ROW_W-1:0]              data_wr_row;
  logic [15:0]                   data_wr_mask;
  logic [127:0]                  data_wr_data;
  logic                          be_rd_en;
  logic [ROW_W-1:0]              be_rd_row;
  logic                          be_wr_en;
  logic [ROW_W-1:0]              be_wr_row;
  logic [15:0]                   be_wr_data;

  // tag CAM and eviction
  logic                          r1_visit;
  logic [LINE_AW-1:0]            r1_line;
  logic [1:0]                    r1_row;
  logic [3:0][LINE_AW-1:0]       r2_line;
  logic                          r2_match;
  logic [WB_IDX_W-1:0]           r2_entry;
  logic                          r2_closed;
  logic                          r2_drained;
  logic [3:0]                    r2_beat_full;
  logic [3:0]                    r2_beat_written;
  logic                          idle_tick;
  logic [WB_LINES-1:0]           open_entries;
  logic [WB_LINES-1:0]           full_entries;
  logic [WB_LINES-1:0]           idle_entries;
  logic [WB_LINES-1:0]           resting_entries;
  logic [WB_LINES-1:0]           quiet_entries;
  logic [WB_IDX_W:0]             free_count;
  logic [WB_IDX_W-1:0]           candidate;
  logic [LINE_AW-1:0]            candidate_line;
  logic                          candidate_full;
  logic                          close_valid;
  logic [WB_IDX_W-1:0]           close_entry;
  logic                          drain_valid;
  logic [WB_IDX_W-1:0]           drain_entry;
  logic                          release_valid;
  logic [WB_IDX_W-1:0]           release_entry;
  logic [HZ_IDX_W-1:0]           release_index;
  logic                          attempt_valid;
  logic [LINE_AW-1:0]            attempt_line;
  logic                          read_hold;
  logic [XLINE_W-1:0]            read_hold_xline;
  logic                          flush_writeback;
  logic                          writes_idle;

  // hazard table
  logic                          insert_ready;
  logic                          insert_full;
  logic                          insert_check_ready;
  logic [EC_IDX_W-1:0]           insert_slot;
  logic                          rmw_issue;
  logic [HZ_IDX_W-1:0]           rmw_issue_index;
  logic                          rmw_done;
  logic [HZ_IDX_W-1:0]           rmw_done_index;
  logic [7:0]                    rmw_poison;
  logic                          send_issue;
  logic [HZ_IDX_W-1:0]           send_issue_index;
  logic                          line_sent;
  logic [HZ_IDX_W-1:0]           line_sent_index;
  logic [HZ_ENTRIES-1:0]         need_fill;
  logic [HZ_ENTRIES-1:0]         rmw_ready;
  logic [HZ_ENTRIES-1:0]         rmw_wait;
  logic [HZ_ENTRIES-1:0]         send_ready;
  logic [HZ_ENTRIES-1:0]         hazard_done;
  logic [HZ_ENTRIES-1:0][LINE_AW-1:0]  hazard_line;
  logic [HZ_ENTRIES-1:0][WB_IDX_W-1:0] hazard_entry;
  logic [HZ_ENTRIES-1:0][EC_IDX_W-1:0] hazard_slot;
  logic [HZ_ENTRIES-1:0][7:0]    hazard_poison;

  // ECC cache
  logic                          acquire_valid;
  logic [XLINE_W-1:0]            acquire_xline;
  logic [2:0]                    acquire_sub;
  logic                          acquire_ok;
  logic [EC_IDX_W-1:0]           acquire_slot;
  logic                          acquire_sub_valid;
  logic                          acquire_pinned;
  logic                          acquire_commit;
  logic                          read_grant_ecc;
  logic [EC_IDX_W-1:0]           read_slot;
  logic                          read_unpin;
  logic [EC_IDX_W-1:0]           read_unpin_slot;
  logic                          rmw_fill_request;
  logic [EC_IDX_W-1:0]           rmw_fill_slot;
  logic                          fill_done;
  logic [EC_IDX_W-1:0]           fill_done_slot;
  logic                          check_valid;
  logic [EC_IDX_W-1:0]           check_slot;
  logic [2:0]                    check_sub;
  logic [63:0]                   check_bytes;
  logic [HZ_IDX_W-1:0]           check_hazard;
  logic [1:0]                    check_space;
  logic                          check_stored;
  logic [HZ_IDX_W-1:0]           check_stored_hazard;
  logic                          wb_cmd_request;
  logic [LINE_AW-1:0]            wb_cmd_line;
  logic                          wb_cmd_grant;
  logic                          fill_cmd_request;
  logic [LINE_AW-1:0]            fill_cmd_line;
  logic                          fill_cmd_grant;
  logic                          fill_outstanding;
  logic [1:0]                    wb_beat;
  logic [4:0]                    wb_rows;
  logic                          wb_loading;
  logic [127:0]                  wb_beat_data;
  logic [15:0]                   wb_beat_mask;
  logic                          wb_sent;
  logic                          fill_beat_valid;
  logic [127:0]                  fill_beat_data;
  logic                          lookup_rd_en;
  logic [EROW_W-1:0]             lookup_rd_row;
  logic                          ecc_clean;
  logic [EC_LINES-1:0][XLINE_W-1:0] ecc_tags;
  logic                          store_wr_en;
  logic [3:0]                    store_wr_mask;
  logic [EROW_W-1:0]             store_wr_row;
  logic [31:0]                   store_wr_data;
  logic                          store_rd_en;
  logic [EROW_W-1:0]             store_rd_row;
  logic [31:0]                   store_rd_data;

  // scheduler
  logic                          read_request;
  logic [RB_IDX_W-1:0]           read_tag;
  logic [LINE_AW-1:0]            read_line;
  logic                          read_grant_cmd;
  logic                          data_rd_request;
  logic [ROW_W-1:0]              data_rd_row;
  logic                          data_rd_grant;

  // read path
  logic                          burst_available;
  logic [RD_IDX_W-1:0]           burst_index;
  logic                          burst_alloc;
  logic [ID_W-1:0]               burst_id;
  logic [11:0]                   burst_addr;
  logic [7:0]                    burst_len;
  logic [2:0]                    burst_size;
  logic [1:0]                    burst_type;
  logic [1:0]                    burst_resp;
  logic [RD_IDX_W-1:0]           r2_burst;
  logic                          r2_hold;
  logic                          merge_done;
  logic [RD_IDX_W-1:0]           merge_done_burst;
  logic                          line_partial;
  logic [RD_IDX_W-1:0]           context_burst;
  logic                          line_available;
  logic [RB_IDX_W-1:0]           line_index;
  logic                          line_alloc;
  logic [RD_IDX_W-1:0]           line_burst;
  logic                          line_first;
  logic                          r2_active;
  logic                          r3_valid;
  logic [LINE_AW-1:0]            r3_line;
  logic                          context_set;
  logic [RB_IDX_W-1:0]           context_tag;
  logic [EC_IDX_W-1:0]           context_slot;
  logic [2:0]                    context_sub;
  logic                          context_partial;
  logic [WB_IDX_W-1:0]           context_entry;
  logic                          hit_active;
  logic [WB_IDX_W-1:0]           hit_entry;
  logic                          copy_rd_request;
  logic [ROW_W-1:0]              copy_rd_row;
  logic                          copy_rd_grant;
  logic                          copy_issue;
  logic [ROW_W-1:0]              copy_issue_row;
  logic                          copy_ready;
  logic [ROW_W-1:0]              copy_row;
  logic                          merge_stall;
  logic                          merge_rd_en;
  logic                          merge_data_rd_en;
  logic [WB_IDX_W-1:0]           merge_entry;
  logic [3:0]                    merge_written;
  logic [ROW_W-1:0]              merge_rd_row;
  logic                          rmw_wr_en;
  logic [ROW_W-1:0]              rmw_wr_row;
  logic [15:0]                   rmw_wr_mask;
  logic [127:0]                  rmw_wr_data;
  logic                          rb_write_soon;
  logic                          fill_wr_en;
  logic [ROW_W-1:0]              fill_wr_row;
  logic [127:0]                  fill_wr_data;
  logic [1:0]                    fill_wr_errors;
  logic                          rb_rd_en;
  logic [ROW_W-1:0]              rb_rd_row;

  // memory ports
  logic                          wb_port0_en;
  logic [ROW_W-1:0]              wb_port0_row;
  logic [15:0]                   wb_port0_mask;
  logic [127:0]                  wb_port0_data;
  logic                          wb_port1_en;
  logic [ROW_W-1:0]              wb_port1_row;
  logic [127:0]                  wb_rd_data;
  logic                          be_port1_en;
  logic [ROW_W-1:0]              be_port1_row;
  logic [31:0]                   be_rd_word;
  logic                          rb_port0_en;
  logic [ROW_W-1:0]              rb_port0_row;
  logic [127:0]                  rb_port0_data;
  logic [127:0]                  rb_rd_data;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  wcb_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  wcb_clock_mux u_cfg_clock (
    .clk_func  (clk_cfg),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg_int)
  );

  wcb_reset_sync u_cfg_reset (
    .clk        (clk_cfg_int),
    .rst_in_n   (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // each side sees the other's synchronous reset, timed as a path between related clocks
  assign cfg_in_reset = ~cfg_rst_sync_n;
  assign core_in_reset = ~core_rst_sync_n;

  wcb_csr u_csr (
    .clk_cfg          (clk_cfg_int),
    .rst_n            (cfg_rst_n),
    .rst_sync_n       (cfg_rst_sync_n),
    .core_in_reset    (core_in_reset),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq),
    .cfg_ecc_check    (cfg_ecc_check),
    .cfg_low_water    (cfg_low_water),
    .cfg_idle_timeout (cfg_idle_timeout),
    .flush_req_toggle (flush_req_toggle),
    .flush_ack_toggle (flush_ack_toggle),
    .err_req_toggle   (err_req_toggle),
    .err_ack_toggle   (err_ack_toggle),
    .err_ce_count     (err_ce_count),
    .err_ue_count     (err_ue_count),
    .err_poison_count (err_poison_count),
    .err_stray_count  (err_stray_count),
    .err_log_valid    (err_log_valid),
    .err_log_line     (err_log_line),
    .err_log_word     (err_log_word),
    .err_log_syndrome (err_log_syndrome),
    .err_log_kind     (err_log_kind),
    .err_log_tag      (err_log_tag)
  );

  wcb_err_collect u_err_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_sync_n       (core_rst_sync_n),
    .cfg_in_reset     (cfg_in_reset),
    .ce_events        (ce_events),
    .ue_events        (ue_events),
    .poison_events    (poison_events),
    .stray_event      (stray_event),
    .log_valid        (log_valid),
    .log_line         (log_line),
    .log_word         (log_word),
    .log_syndrome     (log_syndrome),
    .log_kind         (log_kind),
    .log_tag          (log_tag),
    .err_req_toggle   (err_req_toggle),
    .err_ack_toggle   (err_ack_toggle),
    .err_ce_count     (err_ce_count),
    .err_ue_count     (err_ue_count),
    .err_poison_count (err_poison_count),
    .err_stray_count  (err_stray_count),
    .err_log_valid    (err_log_valid),
    .err_log_line     (err_log_line),
    .err_log_word     (err_log_word),
    .err_log_syndrome (err_log_syndrome),
    .err_log_kind     (err_log_kind),
    .err_log_tag      (err_log_tag)
  );

  // write path
  wcb_axi_wr u_axi_wr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_line    (beat_line),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_last    (beat_last),
    .burst_merged (burst_merged)
  );

  wcb_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_line       (beat_line),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_last       (beat_last),
    .burst_merged    (burst_merged),
    .w1_line         (w1_line),
    .w1_hazard       (w1_hazard),
    .fill_stall      (merge_stall),
    .alloc_available (alloc_available),
    .r1_visit        (r1_visit),
    .r1_line         (r1_line),
    .r1_row          (r1_row),
    .w2_lookup       (w2_lookup),
    .w2_line         (w2_line),
    .w2_beat         (w2_beat),
    .w2_hit          (w2_hit),
    .w2_entry        (w2_entry),
    .w2_beat_written (w2_beat_written),
    .w4_full         (w4_full),
    .w4_entry        (w4_entry),
    .w4_beat         (w4_beat),
    .flight_valid    (flight_valid),
    .flight_line     (flight_line),
    .data_wr_en      (data_wr_en),
    .data_wr_row     (data_wr_row),
    .data_wr_mask    (data_wr_mask),
    .data_wr_data    (data_wr_data),
    .be_rd_en        (be_rd_en),
    .be_rd_row       (be_rd_row),
    .be_rd_data      (be_rd_word[15:0]),
    .be_wr_en        (be_wr_en),
    .be_wr_row       (be_wr_row),
    .be_wr_data      (be_wr_data)
  );

  wcb_tag_cam u_tag_cam (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .w2_lookup       (w2_lookup),
    .w2_line         (w2_line),
    .w2_beat         (w2_beat),
    .w2_hit          (w2_hit),
    .w2_entry        (w2_entry),
    .w2_beat_written (w2_beat_written),
    .alloc_available (alloc_available),
    .w4_full         (w4_full),
    .w4_entry        (w4_entry),
    .w4_beat         (w4_beat),
    .r2_line         (r2_line),
    .r2_match        (r2_match),
    .r2_entry        (r2_entry),
    .r2_closed       (r2_closed),
    .r2_drained      (r2_drained),
    .r2_beat_full    (r2_beat_full),
    .r2_beat_written (r2_beat_written),
    .merge_entry     (merge_entry),
    .merge_written   (merge_written),
    .idle_tick       (idle_tick),
    .open_entries    (open_entries),
    .full_entries    (full_entries),
    .idle_entries    (idle_entries),
    .resting_entries (resting_entries),
    .quiet_entries   (quiet_entries),
    .free_count      (free_count),
    .candidate       (candidate),
    .candidate_line  (candidate_line),
    .candidate_full  (candidate_full),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .drain_valid     (drain_valid),
    .drain_entry     (drain_entry),
    .release_valid   (release_valid),
    .release_entry   (release_entry)
  );

  wcb_hazard u_hazard (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .query_line          (w1_line),
    .query_match         (w1_hazard),
    .attempt_valid       (attempt_valid),
    .attempt_line        (attempt_line),
    .insert_ready        (insert_ready),
    .insert_valid        (close_valid),
    .insert_line         (attempt_line),
    .insert_entry        (close_entry),
    .insert_slot         (insert_slot),
    .insert_full         (insert_full),
    .insert_check_ready  (insert_check_ready),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .rmw_issue           (rmw_issue),
    .rmw_issue_index     (rmw_issue_index),
    .rmw_done            (rmw_done),
    .rmw_done_index      (rmw_done_index),
    .rmw_poison          (rmw_poison),
    .send_issue          (send_issue),
    .send_issue_index    (send_issue_index),
    .line_sent           (line_sent),
    .line_sent_index     (line_sent_index),
    .check_stored        (check_stored),
    .check_stored_index  (check_stored_hazard),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .need_fill           (need_fill),
    .rmw_ready           (rmw_ready),
    .rmw_wait            (rmw_wait),
    .send_ready          (send_ready),
    .done                (hazard_done),
    .line                (hazard_line),
    .entry               (hazard_entry),
    .slot                (hazard_slot),
    .poison              (hazard_poison)
  );

  wcb_evict u_evict (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_sync_n         (core_rst_sync_n),
    .cfg_in_reset       (cfg_in_reset),
    .cfg_low_water      (cfg_low_water),
    .cfg_idle_timeout   (cfg_idle_timeout),
    .flush_req_toggle   (flush_req_toggle),
    .flush_ack_toggle   (flush_ack_toggle),
    .idle_tick          (idle_tick),
    .open_entries       (open_entries),
    .full_entries       (full_entries),
    .idle_entries       (idle_entries),
    .resting_entries    (resting_entries),
    .quiet_entries      (quiet_entries),
    .free_count         (free_count),
    .candidate          (candidate),
    .candidate_line     (candidate_line),
    .candidate_full     (candidate_full),
    .close_valid        (close_valid),
    .close_entry        (close_entry),
    .drain_valid        (drain_valid),
    .drain_entry        (drain_entry),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .release_index      (release_index),
    .flight_valid       (flight_valid),
    .flight_line        (flight_line),
    .r2_active          (r2_active),
    .r2_line            (r2_line[2]),
    .r3_valid           (r3_valid),
    .r3_line            (r3_line),
    .attempt_valid      (attempt_valid),
    .attempt_line       (attempt_line),
    .read_hold          (read_hold),
    .read_hold_xline    (read_hold_xline),
    .insert_ready       (insert_ready),
    .insert_full        (insert_full),
    .insert_check_ready (insert_check_ready),
    .insert_slot        (insert_slot),
    .need_fill          (need_fill),
    .done               (hazard_done),
    .hazard_entry       (hazard_entry),
    .hazard_slot        (hazard_slot),
    .line_sent          (line_sent),
    .line_sent_index    (line_sent_index),
    .acquire_valid      (acquire_valid),
    .acquire_xline      (acquire_xline),
    .acquire_sub        (acquire_sub),
    .acquire_ok         (acquire_ok),
    .acquire_slot       (acquire_slot),
    .acquire_sub_valid  (acquire_sub_valid),
    .acquire_pinned     (acquire_pinned),
    .acquire_commit     (acquire_commit),
    .rmw_fill_request   (rmw_fill_request),
    .rmw_fill_slot      (rmw_fill_slot),
    .ecc_clean          (ecc_clean),
    .hit_reader_active  (hit_active),
    .hit_reader_entry   (hit_entry),
    .writes_idle        (writes_idle),
    .flush_writeback    (flush_writeback)
  );

  wcb_ecc_cache u_ecc_cache (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .acquire_valid       (acquire_valid),
    .acquire_xline       (acquire_xline),
    .acquire_sub         (acquire_sub),
    .acquire_ok          (acquire_ok),
    .acquire_slot        (acquire_slot),
    .acquire_sub_valid   (acquire_sub_valid),
    .acquire_pinned      (acquire_pinned),
    .acquire_commit      (acquire_commit),
    .read_valid          (r3_valid),
    .read_xline          (r3_line[LINE_AW-1:3]),
    .read_sub            (r3_line[2:0]),
    .read_grant          (read_grant_ecc),
    .read_slot           (read_slot),
    .read_unpin          (read_unpin),
    .read_unpin_slot     (read_unpin_slot),
    .rmw_fill_request    (rmw_fill_request),
    .rmw_fill_slot       (rmw_fill_slot),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .check_valid         (check_valid),
    .check_slot          (check_slot),
    .check_sub           (check_sub),
    .check_bytes         (check_bytes),
    .check_hazard        (check_hazard),
    .check_space         (check_space),
    .check_stored        (check_stored),
    .check_stored_hazard (check_stored_hazard),
    .wb_cmd_request      (wb_cmd_request),
    .wb_cmd_line         (wb_cmd_line),
    .wb_cmd_grant        (wb_cmd_grant),
    .fill_cmd_request    (fill_cmd_request),
    .fill_cmd_line       (fill_cmd_line),
    .fill_cmd_grant      (fill_cmd_grant),
    .fill_outstanding    (fill_outstanding),
    .wb_rows             (wb_rows),
    .wb_loading          (wb_loading),
    .wb_beat             (wb_beat),
    .wb_beat_data        (wb_beat_data),
    .wb_beat_mask        (wb_beat_mask),
    .wb_sent             (wb_sent),
    .fill_beat_valid     (fill_beat_valid),
    .fill_beat_data      (fill_beat_data),
    .lookup_rd_en        (lookup_rd_en),
    .lookup_rd_row       (lookup_rd_row),
    .flush_writeback     (flush_writeback),
    .clean               (ecc_clean),
    .tags                (ecc_tags),
    .store_wr_en         (store_wr_en),
    .store_wr_mask       (store_wr_mask),
    .store_wr_row        (store_wr_row),
    .store_wr_data       (store_wr_data),
    .store_rd_en         (store_rd_en),
    .store_rd_row        (store_rd_row),
    .store_rd_data       (store_rd_data)
  );

  wcb_sched_if u_sched_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_ready    (sch_cmd_ready),
    .sch_cmd_write    (sch_cmd_write),
    .sch_cmd_addr     (sch_cmd_addr),
    .sch_cmd_tag      (sch_cmd_tag),
    .sch_wvalid       (sch_wvalid),
    .sch_wready       (sch_wready),
    .sch_wdata        (sch_wdata),
    .sch_wmask        (sch_wmask),
    .sch_wlast        (sch_wlast),
    .wb_cmd_request   (wb_cmd_request),
    .wb_cmd_line      (wb_cmd_line),
    .wb_cmd_grant     (wb_cmd_grant),
    .fill_cmd_request (fill_cmd_request),
    .fill_cmd_line    (fill_cmd_line),
    .fill_cmd_grant   (fill_cmd_grant),
    .rmw_ready        (rmw_ready),
    .send_ready       (send_ready),
    .hazard_line      (hazard_line),
    .hazard_entry     (hazard_entry),
    .hazard_slot      (hazard_slot),
    .hazard_poison    (hazard_poison),
    .rmw_issue        (rmw_issue),
    .rmw_issue_index  (rmw_issue_index),
    .send_issue       (send_issue),
    .send_issue_index (send_issue_index),
    .read_request     (read_request),
    .read_tag         (read_tag),
    .read_line        (read_line),
    .read_grant       (read_grant_cmd),
    .data_rd_request  (data_rd_request),
    .data_rd_row      (data_rd_row),
    .data_rd_grant    (data_rd_grant),
    .data_rd_data     (wb_rd_data),
    .wb_rows          (wb_rows),
    .wb_loading       (wb_loading),
    .wb_beat          (wb_beat),
    .wb_beat_data     (wb_beat_data),
    .wb_beat_mask     (wb_beat_mask),
    .wb_sent          (wb_sent),
    .check_valid      (check_valid),
    .check_slot       (check_slot),
    .check_sub        (check_sub),
    .check_bytes      (check_bytes),
    .check_hazard     (check_hazard),
    .check_space      (check_space),
    .line_sent        (line_sent),
    .line_sent_index  (line_sent_index),
    .writes_idle      (writes_idle)
  );

  // read path
  wcb_axi_rd u_axi_rd (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .burst_available (burst_available),
    .burst_index     (burst_index),
    .burst_alloc     (burst_alloc),
    .burst_id        (burst_id),
    .burst_addr      (burst_addr),
    .burst_len       (burst_len),
    .burst_size      (burst_size),
    .burst_type      (burst_type),
    .burst_resp      (burst_resp),
    .r1_visit        (r1_visit),
    .r1_line         (r1_line),
    .r1_row          (r1_row),
    .r2_line         (r2_line),
    .r2_match        (r2_match),
    .r2_entry        (r2_entry),
    .r2_closed       (r2_closed),
    .r2_drained      (r2_drained),
    .r2_beat_full    (r2_beat_full),
    .r2_beat_written (r2_beat_written),
    .r2_active       (r2_active),
    .r2_burst        (r2_burst),
    .r2_hold         (r2_hold),
    .line_available  (line_available),
    .line_index      (line_index),
    .line_alloc      (line_alloc),
    .line_burst      (line_burst),
    .line_first      (line_first),
    .line_partial    (line_partial),
    .r3_valid        (r3_valid),
    .r3_line         (r3_line),
    .read_hold       (read_hold),
    .read_hold_xline (read_hold_xline),
    .read_grant      (read_grant_ecc),
    .read_slot       (read_slot),
    .context_set     (context_set),
    .context_tag     (context_tag),
    .context_slot    (context_slot),
    .context_sub     (context_sub),
    .context_partial (context_partial),
    .context_entry   (context_entry),
    .context_burst   (context_burst),
    .hit_active      (hit_active),
    .hit_entry       (hit_entry),
    .copy_rd_request (copy_rd_request),
    .copy_rd_row     (copy_rd_row),
    .copy_rd_grant   (copy_rd_grant),
    .data_wr_en      (data_wr_en),
    .data_wr_row     (data_wr_row),
    .rb_write_soon   (rb_write_soon),
    .copy_issue      (copy_issue),
    .copy_issue_row  (copy_issue_row),
    .copy_ready      (copy_ready),
    .copy_row        (copy_row)
  );

  wcb_rd_order u_rd_order (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .burst_available (burst_available),
    .burst_index     (burst_index),
    .burst_alloc     (burst_alloc),
    .burst_id        (burst_id),
    .burst_addr      (burst_addr),
    .burst_len       (burst_len),
    .burst_size      (burst_size),
    .burst_type      (burst_type),
    .burst_resp      (burst_resp),
    .r2_burst        (r2_burst),
    .r2_hold         (r2_hold),
    .merge_done      (merge_done),
    .merge_done_burst (merge_done_burst),
    .line_available  (line_available),
    .line_index      (line_index),
    .line_alloc      (line_alloc),
    .line_burst      (line_burst),
    .line_first      (line_first),
    .line_partial    (line_partial),
    .fill_ready      (fill_wr_en),
    .fill_row        (fill_wr_row),
    .fill_errors     (fill_wr_errors),
    .copy_ready      (copy_ready),
    .copy_row        (copy_row),
    .copy_issue      (copy_issue),
    .copy_issue_row  (copy_issue_row),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_row       (rb_rd_row),
    .rb_rd_data      (rb_rd_data),
    .wb_rd_data      (wb_rd_data),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

  wcb_rd_fill u_rd_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_ecc_check    (cfg_ecc_check),
    .sch_rvalid       (sch_rvalid),
    .sch_rdata        (sch_rdata),
    .sch_rtag         (sch_rtag),
    .sch_rlast        (sch_rlast),
    .context_set      (context_set),
    .context_tag      (context_tag),
    .context_slot     (context_slot),
    .context_sub      (context_sub),
    .context_partial  (context_partial),
    .context_entry    (context_entry),
    .context_burst    (context_burst),
    .merge_done       (merge_done),
    .merge_done_burst (merge_done_burst),
    .read_request     (read_request),
    .read_tag         (read_tag),
    .read_line        (read_line),
    .read_grant       (read_grant_cmd),
    .ecc_tags         (ecc_tags),
    .rmw_wait         (rmw_wait),
    .hazard_line      (hazard_line),
    .hazard_entry     (hazard_entry),
    .hazard_slot      (hazard_slot),
    .rmw_done         (rmw_done),
    .rmw_done_index   (rmw_done_index),
    .rmw_poison       (rmw_poison),
    .fill_outstanding (fill_outstanding),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_data   (fill_beat_data),
    .lookup_rd_en     (lookup_rd_en),
    .lookup_rd_row    (lookup_rd_row),
    .store_rd_data    (store_rd_data),
    .read_unpin       (read_unpin),
    .read_unpin_slot  (read_unpin_slot),
    .merge_stall      (merge_stall),
    .merge_rd_en      (merge_rd_en),
    .merge_data_rd_en (merge_data_rd_en),
    .merge_rd_row     (merge_rd_row),
    .merge_entry      (merge_entry),
    .merge_written    (merge_written),
    .wb_rd_data       (wb_rd_data),
    .be_rd_data       (be_rd_word[15:0]),
    .rmw_wr_en        (rmw_wr_en),
    .rmw_wr_row       (rmw_wr_row),
    .rmw_wr_mask      (rmw_wr_mask),
    .rmw_wr_data      (rmw_wr_data),
    .rb_write_soon    (rb_write_soon),
    .rb_wr_en         (fill_wr_en),
    .rb_wr_row        (fill_wr_row),
    .rb_wr_data       (fill_wr_data),
    .rb_wr_errors     (fill_wr_errors),
    .ce_events        (ce_events),
    .ue_events        (ue_events),
    .poison_events    (poison_events),
    .stray_event      (stray_event),
    .log_valid        (log_valid),
    .log_line         (log_line),
    .log_word         (log_word),
    .log_syndrome     (log_syndrome),
    .log_kind         (log_kind),
    .log_tag          (log_tag)
  );

  // write-buffer ports: merges of returning reads come first, then full-hit copies, then line writes
  assign copy_rd_grant = ~merge_data_rd_en;
  assign data_rd_grant = ~merge_data_rd_en & ~copy_rd_request;
  assign wb_port1_en = merge_data_rd_en | copy_issue | (data_rd_request & data_rd_grant);
  assign wb_port1_row = merge_data_rd_en ? merge_rd_row : (copy_rd_request ? copy_rd_row : data_rd_row);
  assign wb_port0_en = data_wr_en | rmw_wr_en;
  assign wb_port0_row = rmw_wr_en ? rmw_wr_row : data_wr_row;
  assign wb_port0_mask = rmw_wr_en ? rmw_wr_mask : data_wr_mask;
  assign wb_port0_data = rmw_wr_en ? rmw_wr_data : data_wr_data;
  assign be_port1_en = be_rd_en | merge_rd_en;
  assign be_port1_row = merge_rd_en ? merge_rd_row : be_rd_row;

  // each macro holds four byte lanes of the 128-bit beat
  wcb_sram_256x32 u_wb_data0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wb_port0_en),
    .wr_mask (wb_port0_mask[3:0]),
    .wr_addr (wb_port0_row),
    .wr_data (wb_port0_data[31:0]),
    .rd_en   (wb_port1_en),
    .rd_addr (wb_port1_row),
    .rd_data (wb_rd_data[31:0])
  );

  wcb_sram_256x32 u_wb_data1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wb_port0_en),
    .wr_mask (wb_port0_mask[7:4]),
    .wr_addr (wb_port0_row),
    .wr_data (wb_port0_data[63:32]),
    .rd_en   (wb_port1_en),
    .rd_addr (wb_port1_row),
    .rd_data (wb_rd_data[63:32])
  );

  wcb_sram_256x32 u_wb_data2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wb_port0_en),
    .wr_mask (wb_port0_mask[11:8]),
    .wr_addr (wb_port0_row),
    .wr_data (wb_port0_data[95:64]),
    .rd_en   (wb_port1_en),
    .rd_addr (wb_port1_row),
    .rd_data (wb_rd_data[95:64])
  );

  wcb_sram_256x32 u_wb_data3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wb_port0_en),
    .wr_mask (wb_port0_mask[15:12]),
    .wr_addr (wb_port0_row),
    .wr_data (wb_port0_data[127:96]),
    .rd_en   (wb_port1_en),
    .rd_addr (wb_port1_row),
    .rd_data (wb_rd_data[127:96])
  );

  wcb_sram_256x32 u_wb_be (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (be_wr_en),
    .wr_mask (4'b0011),
    .wr_addr (be_wr_row),
    .wr_data ({16'd0, be_wr_data}),
    .rd_en   (be_port1_en),
    .rd_addr (be_port1_row),
    .rd_data (be_rd_word)
  );

  // read buffer: fills and full-hit copies never land in one cycle
  assign rb_port0_en = fill_wr_en | copy_ready;
  assign rb_port0_row = fill_wr_en ? fill_wr_row : copy_row;
  assign rb_port0_data = fill_wr_en ? fill_wr_data : wb_rd_data;

  wcb_sram_256x32 u_rb_data0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rb_port0_en),
    .wr_mask (4'hF),
    .wr_addr (rb_port0_row),
    .wr_data (rb_port0_data[31:0]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_row),
    .rd_data (rb_rd_data[31:0])
  );

  wcb_sram_256x32 u_rb_data1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rb_port0_en),
    .wr_mask (4'hF),
    .wr_addr (rb_port0_row),
    .wr_data (rb_port0_data[63:32]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_row),
    .rd_data (rb_rd_data[63:32])
  );

  wcb_sram_256x32 u_rb_data2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rb_port0_en),
    .wr_mask (4'hF),
    .wr_addr (rb_port0_row),
    .wr_data (rb_port0_data[95:64]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_row),
    .rd_data (rb_rd_data[95:64])
  );

  wcb_sram_256x32 u_rb_data3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rb_port0_en),
    .wr_mask (4'hF),
    .wr_addr (rb_port0_row),
    .wr_data (rb_port0_data[127:96]),
    .rd_en   (rb_rd_en),
    .rd_addr (rb_rd_row),
    .rd_data (rb_rd_data[127:96])
  );

  wcb_sram_512x32 u_ecc_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (store_wr_en),
    .wr_mask (store_wr_mask),
    .wr_addr (store_wr_row),
    .wr_data (store_wr_data),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_row),
    .rd_data (store_rd_data)
  );

  // a row is never read on port 1 in the cycle port 0 writes it, and shared ports have one user
  wb_data_rows: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(wb_port0_en & wb_port1_en & (wb_port0_row == wb_port1_row)));
  wb_be_rows: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(be_wr_en & be_port1_en & (be_wr_row == be_port1_row)));
  rb_data_rows: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(rb_port0_en & rb_rd_en & (rb_port0_row == rb_rd_row)));
  ecc_store_rows: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(store_wr_en & store_rd_en & (store_wr_row == store_rd_row)));
  wb_port0_users: assert property (@(posedge clk) disable iff (!core_rst_sync_n) !(data_wr_en & rmw_wr_en));
  be_port1_users: assert property (@(posedge clk) disable iff (!core_rst_sync_n) !(be_rd_en & merge_rd_en));
  rb_port0_users: assert property (@(posedge clk) disable iff (!core_rst_sync_n) !(fill_wr_en & copy_ready));

  // a read-buffer line is never handed out while a copy or fill still lands in it
  rb_copy_owner: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(line_alloc & copy_ready & (copy_row[ROW_W-1:2] == line_index)));
  rb_fill_owner: assert property (@(posedge clk) disable iff (!core_rst_sync_n)
    !(line_alloc & fill_wr_en & (fill_wr_row[ROW_W-1:2] == line_index)));

endmodule
