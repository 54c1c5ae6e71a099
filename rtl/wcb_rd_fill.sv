module wcb_rd_fill
  import wcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_ecc_check,

  input  logic                                sch_rvalid,
  input  logic [127:0]                        sch_rdata,
  input  logic [TAG_W-1:0]                    sch_rtag,
  input  logic                                sch_rlast,

  // reads waiting for their command
  input  logic                                context_set,
  input  logic [RB_IDX_W-1:0]                 context_tag,
  input  logic [EC_IDX_W-1:0]                 context_slot,
  input  logic [2:0]                          context_sub,
  input  logic                                context_partial,
  input  logic [WB_IDX_W-1:0]                 context_entry,
  input  logic [RD_IDX_W-1:0]                 context_burst,
  output logic                                merge_done,
  output logic [RD_IDX_W-1:0]                 merge_done_burst,
  output logic                                read_request,
  output logic [RB_IDX_W-1:0]                 read_tag,
  output logic [LINE_AW-1:0]                  read_line,
  input  logic                                read_grant,
  input  logic [EC_LINES-1:0][XLINE_W-1:0]    ecc_tags,

  // read-modify-write fills
  input  logic [HZ_ENTRIES-1:0]               rmw_wait,
  input  logic [HZ_ENTRIES-1:0][LINE_AW-1:0]  hazard_line,
  input  logic [HZ_ENTRIES-1:0][WB_IDX_W-1:0] hazard_entry,
  input  logic [HZ_ENTRIES-1:0][EC_IDX_W-1:0] hazard_slot,
  output logic                                rmw_done,
  output logic [HZ_IDX_W-1:0]                 rmw_done_index,
  output logic [7:0]                          rmw_poison,

  // ECC line fills
  input  logic                                fill_outstanding,
  output logic                                fill_beat_valid,
  output logic [127:0]                        fill_beat_data,

  // check bytes
  output logic                                lookup_rd_en,
  output logic [EROW_W-1:0]                   lookup_rd_row,
  input  logic [31:0]                         store_rd_data,
  output logic                                read_unpin,
  output logic [EC_IDX_W-1:0]                 read_unpin_slot,

  // buffered bytes
  output logic                                merge_stall,
  output logic                                merge_rd_en,
  output logic                                merge_data_rd_en,
  output logic [ROW_W-1:0]                    merge_rd_row,
  output logic [WB_IDX_W-1:0]                 merge_entry,
  input  logic [3:0]                          merge_written,
  input  logic [127:0]                        wb_rd_data,
  input  logic [15:0]                         be_rd_data,
  output logic                                rmw_wr_en,
  output logic [ROW_W-1:0]                    rmw_wr_row,
  output logic [15:0]                         rmw_wr_mask,
  output logic [127:0]                        rmw_wr_data,

  // read buffer
  output logic                                rb_write_soon,
  output logic                                rb_wr_en,
  output logic [ROW_W-1:0]                    rb_wr_row,
  output logic [127:0]                        rb_wr_data,
  output logic [1:0]                          rb_wr_errors,

  // error events
  output logic [1:0]                          ce_events,
  output logic [1:0]                          ue_events,
  output logic [1:0]                          poison_events,
  output logic                                stray_event,
  output logic                                log_valid,
  output logic [LINE_AW-1:0]                  log_line,
  output logic [2:0]                          log_word,
  output logic [7:0]                          log_syndrome,
  output logic [1:0]                          log_kind,
  output logic [TAG_W-1:0]                    log_tag
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] READY  = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_RMW   = 2'd1;
  localparam logic [1:0] KIND_FILL  = 2'd2;
  localparam logic [1:0] KIND_STRAY = 2'd3;

  // beat of a return with what it needs from its read
  typedef struct packed {
    logic [1:0]            kind;
    logic [1:0]            beat;
    logic [TAG_W-1:0]      tag;
    logic [EC_IDX_W-1:0]   slot;
    logic [2:0]            sub;
    logic [WB_IDX_W-1:0]   entry;
    logic                  merge;
  } beat_info_t;

  logic [RB_LINES-1:0][1:0]            state;
  logic [RB_LINES-1:0][EC_IDX_W-1:0]   slot;
  logic [RB_LINES-1:0][2:0]            sub;
  logic [RB_LINES-1:0]                 partial;
  logic [RB_LINES-1:0][WB_IDX_W-1:0]   entry;
  logic [RB_LINES-1:0][RD_IDX_W-1:0]   burst;
  logic [RB_LINES-1:0]                 ready;
  logic [RB_IDX_W-1:0]                 next_tag;

  // S0 is the input register
  logic                  in_valid;
  logic [127:0]          in_data;
  logic [TAG_W-1:0]      in_tag;
  logic                  in_last;
  logic [1:0]            beat_count;
  logic [1:0]            return_kind;
  logic [1:0]            first_kind;
  beat_info_t            s0_info;
  logic                  s0_data_beat;
  logic [HZ_IDX_W-1:0]   rmw_index;
  logic                  rmw_tag;
  logic                  return_end;
  logic [HZ_ENTRIES-1:0] rmw_returned;

  logic [5:1]            stage_valid;
  beat_info_t [5:1]      stage_info;
  logic [2:1][127:0]     raw_data;
  logic [5:3][127:0]     good_data;
  logic [1:0]            single_error;
  logic [1:0]            double_error;
  logic [1:0][7:0]       syndrome;
  logic [1:0][63:0]      corrected;
  logic [1:0][7:0]       check;
  logic [3:3][1:0]       stage_single;
  logic [5:3][1:0]       stage_double;
  logic [5:3][1:0][7:0]  stage_syndrome;
  logic [5:0]            poison_gather;

  logic [5:4]            stage_written;
  logic [15:0]           keep;
  logic [1:0]            covered;
  logic [1:0]            poison_words;
  logic [127:0]          merged;
  logic                  s3_data_beat;
  logic                  s3_log;
  logic                  s3_word;
  logic                  s5_log;
  logic                  s5_word;

  // contexts of reads into the read buffer. the next read command is picked a cycle ahead
  // and held in a register, which keeps the tag search off the command path
  always_comb begin
    for (int tag = 0; tag < RB_LINES; tag++) begin
      ready[tag] = (state[tag] == READY) & ~(read_request & (read_tag == RB_IDX_W'(tag)));
    end
    next_tag = '0;
    for (int tag = RB_LINES - 1; tag >= 0; tag--) begin
      if (ready[tag]) begin
        next_tag = RB_IDX_W'(tag);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else if (~read_request | read_grant) begin
      read_request <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~read_request | read_grant) begin
      read_tag <= next_tag;
      read_line <= {ecc_tags[slot[next_tag]], sub[next_tag]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      if (context_set) begin
        state[context_tag] <= READY;
      end
      if (read_grant) begin
        state[read_tag] <= ISSUED;
      end
      if (return_end & (s0_info.kind == KIND_READ)) begin
        state[in_tag[RB_IDX_W-1:0]] <= IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_set) begin
      slot[context_tag] <= context_slot;
      sub[context_tag] <= context_sub;
      partial[context_tag] <= context_partial;
      entry[context_tag] <= context_entry;
      burst[context_tag] <= context_burst;
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sch_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sch_rdata;
    in_tag <= sch_rtag;
    in_last <= sch_rlast;
  end

  // the first beat decides what the return is, and a tag with no read outstanding is dropped
  assign rmw_tag = (in_tag >= TAG_RMW_BASE) & (in_tag < TAG_ECC_FILL);
  assign rmw_index = HZ_IDX_W'(in_tag - TAG_RMW_BASE);

  always_comb begin
    if ((in_tag < TAG_W'(RB_LINES)) & (state[in_tag[RB_IDX_W-1:0]] == ISSUED)) begin
      first_kind = KIND_READ;
    end else if (rmw_tag & rmw_wait[rmw_index] & ~rmw_returned[rmw_index]) begin
      first_kind = KIND_RMW;
    end else if ((in_tag == TAG_ECC_FILL) & fill_outstanding) begin
      first_kind = KIND_FILL;
    end else begin
      first_kind = KIND_STRAY;
    end
  end

  always_comb begin
    s0_info.kind = (beat_count == 2'd0) ? first_kind : return_kind;
    s0_info.beat = beat_count;
    s0_info.tag = in_tag;
    if (s0_info.kind == KIND_RMW) begin
      s0_info.slot = hazard_slot[rmw_index];
      s0_info.sub = hazard_line[rmw_index][2:0];
      s0_info.entry = hazard_entry[rmw_index];
      s0_info.merge = 1'b1;
    end else begin
      s0_info.slot = slot[in_tag[RB_IDX_W-1:0]];
      s0_info.sub = sub[in_tag[RB_IDX_W-1:0]];
      s0_info.entry = entry[in_tag[RB_IDX_W-1:0]];
      s0_info.merge = (s0_info.kind == KIND_READ) & partial[in_tag[RB_IDX_W-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      return_kind <= KIND_STRAY;
    end else if (in_valid) begin
      beat_count <= in_last ? 2'd0 : beat_count + 2'd1;
      if (beat_count == 2'd0) begin
        return_kind <= first_kind;
      end
    end
  end

  // a tag stops being outstanding with the last beat of its return, although that beat is still
  // in the pipeline for four more cycles, so a return right behind it on the same tag is stray
  assign return_end = in_valid & (beat_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_returned <= '0;
    end else begin
      for (int index = 0; index < HZ_ENTRIES; index++) begin
        if (return_end & (s0_info.kind == KIND_RMW) & (rmw_index == HZ_IDX_W'(index))) begin
          rmw_returned[index] <= 1'b1;
        end else if (rmw_done & (rmw_done_index == HZ_IDX_W'(index))) begin
          rmw_returned[index] <= 1'b0;
        end
      end
    end
  end

  // counted once, at a last beat that closes four
  assign stray_event = in_valid & in_last & (beat_count == 2'd3) & (return_kind == KIND_STRAY);

  assign fill_beat_valid = in_valid & (s0_info.kind == KIND_FILL);
  assign fill_beat_data = in_data;

  assign s0_data_beat = in_valid & ((s0_info.kind == KIND_READ) | (s0_info.kind == KIND_RMW));
  assign lookup_rd_en = s0_data_beat;
  assign lookup_rd_row = {s0_info.slot, s0_info.sub, s0_info.beat[1]};

  // W1 holds writes from the first beat of a merging return until its last buffer read, so
  // the buffer reads see whole beats and never meet a write of the same row
  assign merge_stall = (s0_data_beat & s0_info.merge) |
                       (|(stage_valid[3:1] & {stage_info[3].merge, stage_info[2].merge, stage_info[1].merge}));

  // S1 to S5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], s0_data_beat};
    end
  end

  always_ff @(posedge clk) begin
    stage_info <= {stage_info[4:1], s0_info};
    raw_data <= {raw_data[1], in_data};
    good_data <= {good_data[4:3], corrected[1], corrected[0]};
    stage_single[3] <= single_error;
    stage_double <= {stage_double[4:3], double_error};
    stage_syndrome <= {stage_syndrome[4:3], syndrome};
    stage_written <= {stage_written[4], merge_written[stage_info[3].beat]};
  end

  // S2: decode with the check bytes read at S0
  assign check[0] = store_rd_data[16 * stage_info[2].beat[0] +: 8];
  assign check[1] = store_rd_data[16 * stage_info[2].beat[0] + 8 +: 8];

  for (genvar word = 0; word < 2; word++) begin : g_decode
    logic [63:0] fixed;
    logic        single;
    logic        double;

    wcb_ecc_dec u_decode (
      .data         (raw_data[2][64 * word +: 64]),
      .check        (check[word]),
      .corrected    (fixed),
      .syndrome     (syndrome[word]),
      .single_error (single),
      .double_error (double)
    );

    assign corrected[word] = cfg_ecc_check ? fixed : raw_data[2][64 * word +: 64];
    assign single_error[word] = cfg_ecc_check & single;
    assign double_error[word] = cfg_ecc_check & double;
  end

  // S3: counts, and the buffer reads of a merge
  assign s3_data_beat = stage_valid[3] & (stage_info[3].kind == KIND_READ);
  assign ce_events = stage_valid[3] ? (2'(stage_single[3][0]) + 2'(stage_single[3][1])) : 2'd0;
  assign ue_events = s3_data_beat ? (2'(stage_double[3][0]) + 2'(stage_double[3][1])) : 2'd0;
  assign s3_log = stage_valid[3] & ((|stage_single[3]) | (s3_data_beat & (|stage_double[3])));
  assign s3_word = ~(stage_single[3][0] | (s3_data_beat & stage_double[3][0]));

  assign merge_rd_en = stage_valid[3] & stage_info[3].merge;
  assign merge_rd_row = {stage_info[3].entry, stage_info[3].beat};
  assign merge_entry = stage_info[3].entry;
  assign rb_write_soon = s3_data_beat;

  // a read-modify-write fill needs only the enables, which leaves the data port to full-hit copies
  assign merge_data_rd_en = merge_rd_en & (stage_info[3].kind == KIND_READ);

  // S5 merges with buffered bytes and writes. a beat not written since the entry was
  // allocated still holds the enables of the entry's previous line, so it keeps nothing
  assign keep = (stage_info[5].merge & stage_written[5]) ? be_rd_data : 16'd0;
  assign covered = {&keep[15:8], &keep[7:0]};
  assign poison_words = stage_double[5] & ~covered;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged[8 * lane +: 8] = keep[lane] ? wb_rd_data[8 * lane +: 8] : good_data[5][8 * lane +: 8];
    end
  end

  assign rb_wr_en = stage_valid[5] & (stage_info[5].kind == KIND_READ);
  assign rb_wr_row = {stage_info[5].tag[RB_IDX_W-1:0], stage_info[5].beat};
  assign rb_wr_data = merged;
  assign rb_wr_errors = poison_words;

  // a read-modify-write fill writes only the bytes that the entry does not hold
  assign rmw_wr_en = stage_valid[5] & (stage_info[5].kind == KIND_RMW) & ~(&keep);
  assign rmw_wr_row = {stage_info[5].entry, stage_info[5].beat};
  assign rmw_wr_mask = ~keep;
  assign rmw_wr_data = good_data[5];

  // beat 3 goes to the hazard entry as it arrives, so its write into the gather does no harm
  always_ff @(posedge clk) begin
    if (stage_valid[5] & (stage_info[5].kind == KIND_RMW)) begin
      case (stage_info[5].beat)
        2'd0:    poison_gather[1:0] <= poison_words;
        2'd1:    poison_gather[3:2] <= poison_words;
        default: poison_gather[5:4] <= poison_words;
      endcase
    end
  end

  assign rmw_done = stage_valid[5] & (stage_info[5].kind == KIND_RMW) & (stage_info[5].beat == 2'd3);
  assign rmw_done_index = stage_info[5].tag[HZ_IDX_W-1:0];
  assign rmw_poison = {poison_words, poison_gather[5:0]};
  assign poison_events = (stage_valid[5] & (stage_info[5].kind == KIND_RMW)) ?
                         (2'(poison_words[0]) + 2'(poison_words[1])) : 2'd0;
  assign s5_log = stage_valid[5] & (stage_info[5].kind == KIND_RMW) & (|poison_words);
  assign s5_word = ~poison_words[0];

  assign read_unpin = stage_valid[5] & (stage_info[5].kind == KIND_READ) & (stage_info[5].beat == 2'd3);
  assign merge_done = read_unpin & stage_info[5].merge;
  assign merge_done_burst = burst[stage_info[5].tag[RB_IDX_W-1:0]];
  assign read_unpin_slot = stage_info[5].slot;

  // older event logged first
  always_comb begin
    log_valid = s5_log | s3_log | stray_event;
    log_kind = 2'd3;
    log_line = '0;
    log_word = '0;
    log_syndrome = '0;
    log_tag = '0;
    if (s5_log) begin
      log_kind = 2'd2;
      log_line = {ecc_tags[stage_info[5].slot], stage_info[5].sub};
      log_word = {stage_info[5].beat, s5_word};
      log_syndrome = stage_syndrome[5][s5_word];
    end else if (s3_log) begin
      log_kind = stage_single[3][s3_word] ? 2'd0 : 2'd1;
      log_line = {ecc_tags[stage_info[3].slot], stage_info[3].sub};
      log_word = {stage_info[3].beat, s3_word};
      log_syndrome = stage_syndrome[3][s3_word];
    end else begin
      log_tag = in_tag;
    end
  end

endmodule
