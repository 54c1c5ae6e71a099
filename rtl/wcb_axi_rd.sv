module wcb_axi_rd
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [ID_W-1:0]           axi_arid,
  input  logic [31:0]               axi_araddr,
  input  logic [7:0]                axi_arlen,
  input  logic [2:0]                axi_arsize,
  input  logic [1:0]                axi_arburst,

  // burst table
  input  logic                      burst_available,
  input  logic [RD_IDX_W-1:0]       burst_index,
  output logic                      burst_alloc,
  output logic [ID_W-1:0]           burst_id,
  output logic [11:0]               burst_addr,
  output logic [7:0]                burst_len,
  output logic [2:0]                burst_size,
  output logic [1:0]                burst_type,
  output logic [1:0]                burst_resp,

  // visit handed to R2, for the write pipeline
  output logic                      r1_visit,
  output logic [LINE_AW-1:0]        r1_line,
  output logic [1:0]                r1_row,

  // R2 lookup
  output logic [3:0][LINE_AW-1:0]   r2_line,
  input  logic                      r2_match,
  input  logic [WB_IDX_W-1:0]       r2_entry,
  input  logic                      r2_closed,
  input  logic                      r2_drained,
  input  logic [3:0]                r2_beat_full,
  input  logic [3:0]                r2_beat_written,
  output logic                      r2_active,
  output logic [RD_IDX_W-1:0]       r2_burst,
  input  logic                      r2_hold,
  input  logic                      line_available,
  input  logic [RB_IDX_W-1:0]       line_index,
  output logic                      line_alloc,
  output logic [RD_IDX_W-1:0]       line_burst,
  output logic                      line_first,
  output logic                      line_partial,

  // R3: check bytes for a read that goes to DRAM
  output logic                      r3_valid,
  output logic [LINE_AW-1:0]        r3_line,
  input  logic                      read_hold,
  input  logic [XLINE_W-1:0]        read_hold_xline,
  input  logic                      read_grant,
  input  logic [EC_IDX_W-1:0]       read_slot,
  output logic                      context_set,
  output logic [RB_IDX_W-1:0]       context_tag,
  output logic [EC_IDX_W-1:0]       context_slot,
  output logic [2:0]                context_sub,
  output logic                      context_partial,
  output logic [WB_IDX_W-1:0]       context_entry,
  output logic [RD_IDX_W-1:0]       context_burst,

  // copy of a full hit into the read buffer
  output logic                      hit_active,
  output logic [WB_IDX_W-1:0]       hit_entry,
  output logic                      copy_rd_request,
  output logic [ROW_W-1:0]          copy_rd_row,
  input  logic                      copy_rd_grant,
  input  logic                      data_wr_en,
  input  logic [ROW_W-1:0]          data_wr_row,
  input  logic                      rb_write_soon,
  output logic                      copy_issue,
  output logic [ROW_W-1:0]          copy_issue_row,
  output logic                      copy_ready,
  output logic [ROW_W-1:0]          copy_row
);

  // address skid
  logic                  spare_valid;
  logic [ID_W-1:0]       spare_id;
  logic [31:0]           spare_addr;
  logic [7:0]            spare_len;
  logic [2:0]            spare_size;
  logic [1:0]            spare_burst;
  logic                  ar_accept;
  logic                  take_spare;

  // R1: the burst, one line visit a cycle
  logic                  r1_valid;
  logic [19:0]           r1_high;
  logic [11:0]           r1_addr;
  logic [7:0]            r1_len;
  logic [8:0]            r1_left;
  logic [8:0]            left;
  logic [2:0]            r1_size;
  logic [1:0]            r1_type;
  logic                  r1_wrap;
  logic [11:0]           r1_container;
  logic                  r1_error;
  logic                  r1_first;
  logic [RD_IDX_W-1:0]   r1_burst;
  logic                  r1_free;
  logic                  r1_load;
  logic                  r1_advance;

  logic [11:0]           aligned;
  logic [6:0]            line_room;
  logic [8:0]            line_beats;
  logic [8:0]            visit_beats;
  logic [11:0]           visit_next;
  logic [1:0]            row_first;
  logic [1:0]            row_last;
  logic [3:0]            visit_rows;
  logic                  whole_burst;
  logic [11:0]           wrap_base;

  // R2
  logic                  r2_valid;
  logic [3:0]            r2_rows;
  logic [1:0]            r2_start;
  logic                  r2_first;
  logic                  full_hit;
  logic                  partial_hit;
  logic                  must_wait;
  logic                  commit;
  logic                  r2_free;
  logic                  hit_finishing;

  // R3
  logic [RB_IDX_W-1:0]   r3_tag;
  logic                  r3_partial;
  logic [WB_IDX_W-1:0]   r3_entry;
  logic [RD_IDX_W-1:0]   r3_burst;

  // copy
  logic [RB_IDX_W-1:0]   hit_line;
  logic [3:0]            hit_rows;
  logic [1:0]            hit_beat;
  logic [3:0]            rest_rows;
  logic [1:0]            next_beat;
  logic [1:0]            copy_flight;
  logic [1:0][ROW_W-1:0] copy_flight_row;

  // address skid and R1 load, a burst taking its table entry as it enters R1
  assign ar_accept = axi_arvalid & axi_arready;
  assign r1_load = r1_free & burst_available & (spare_valid | ar_accept);
  assign take_spare = spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (r1_load & take_spare) begin
        spare_valid <= ar_accept;
      end else if (ar_accept & ~r1_load) begin
        spare_valid <= 1'b1;
      end
      axi_arready <= ~((r1_load & take_spare) ? ar_accept : (spare_valid | (ar_accept & ~r1_load)));
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept & (spare_valid | ~r1_load)) begin
      spare_id <= axi_arid;
      spare_addr <= axi_araddr;
      spare_len <= axi_arlen;
      spare_size <= axi_arsize;
      spare_burst <= axi_arburst;
    end
  end

  // the burst table takes the fields as they come, and its response in the next cycle from R1
  assign burst_alloc = r1_load;
  assign burst_id = take_spare ? spare_id : axi_arid;
  assign burst_addr = take_spare ? spare_addr[11:0] : axi_araddr[11:0];
  assign burst_len = take_spare ? spare_len : axi_arlen;
  assign burst_size = take_spare ? spare_size : axi_arsize;
  assign burst_type = take_spare ? spare_burst : axi_arburst;
  assign burst_resp = burst_response({r1_high, r1_addr}, r1_len, r1_size, r1_type);

  assign r1_error = (burst_resp != RESP_OKAY);
  assign r1_wrap = (r1_type == BURST_WRAP);
  assign r1_container = wrap_mask(r1_len, r1_size);

  // line visit: the beats of the burst up to the end of the line, or the whole burst when
  // it wraps inside one line
  assign aligned = r1_addr & ~size_mask(r1_size);
  assign line_room = 7'd64 - {1'b0, aligned[5:0]};
  assign line_beats = {2'b0, line_room >> r1_size};
  assign whole_burst = r1_wrap & (r1_container[11:6] == 6'd0);
  assign left = r1_left + 9'd1;
  assign visit_beats = (whole_burst | (left < line_beats)) ? left : line_beats;
  assign visit_next = r1_wrap ? ((r1_addr & ~r1_container) | ((aligned + (12'(visit_beats) << r1_size)) & r1_container)) :
                                (aligned + (12'(visit_beats) << r1_size));
  assign wrap_base = r1_addr & ~r1_container;
  assign row_first = whole_burst ? wrap_base[5:4] : r1_addr[5:4];
  assign row_last = whole_burst ? 2'((wrap_base | r1_container) >> 4) :
                                  2'((aligned + (12'(visit_beats - 9'd1) << r1_size)) >> 4);

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      visit_rows[row] = (2'(row) >= row_first) & (2'(row) <= row_last);
    end
  end

  // R1 hands a visit only to an empty R2, so the R2 decision does not reach back to the port.
  // a close that reads have kept waiting stops visits to its ECC line here, ahead of the lookup,
  // so that no read is held in R2 or R3 where it would block that close or ask for a fill
  assign r1_advance = r1_valid & ~r1_error & ~r2_valid &
                      ~(read_hold & (r1_line[LINE_AW-1:3] == read_hold_xline));
  assign r1_free = ~r1_valid | r1_error | (r1_advance & (visit_beats == left));

  assign r1_visit = r1_advance;
  assign r1_line = {r1_high[16:0], r1_addr[11:6]};
  assign r1_row = r1_addr[5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_free) begin
      r1_valid <= r1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_load) begin
      r1_high <= take_spare ? spare_addr[31:12] : axi_araddr[31:12];
      r1_addr <= burst_addr;
      r1_len <= burst_len;
      r1_left <= {1'b0, burst_len};
      r1_size <= burst_size;
      r1_type <= burst_type;
      r1_first <= 1'b1;
      r1_burst <= burst_index;
    end else if (r1_advance) begin
      r1_addr <= visit_next;
      r1_left <= r1_left - visit_beats;
      r1_first <= 1'b0;
    end
  end

  // R2: a closed entry serves full hits until its last beat is taken, and any other read of
  // the line waits for the eviction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (r2_free) begin
      r2_valid <= r1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      for (int copy = 0; copy < 4; copy++) begin
        r2_line[copy] <= r1_line;
      end
      r2_rows <= visit_rows;
      r2_start <= r1_row;
      r2_first <= r1_first;
      r2_burst <= r1_burst;
    end
  end

  assign full_hit = r2_match & ((r2_rows & ~r2_beat_full) == 4'd0) & ~(r2_closed & r2_drained);
  assign must_wait = r2_match & r2_closed & ~full_hit;
  assign partial_hit = r2_match & ~r2_closed & ~full_hit & (|(r2_rows & r2_beat_written));

  // every read also waits while an older partial hit of its ID has not merged, so that the
  // older read cannot return bytes newer than the ones this read takes
  assign hit_finishing = copy_issue & (rest_rows == 4'd0);
  assign commit = r2_valid & line_available & ~must_wait & ~r2_hold &
                  (full_hit ? (~hit_active | hit_finishing) : ~r3_valid);
  assign r2_free = ~r2_valid | commit;

  // R2 keeps its line from being closed unless it waits for a read-buffer line, which RREADY
  // can hold up
  assign r2_active = r2_valid & line_available;

  assign line_alloc = commit;
  assign line_burst = r2_burst;
  assign line_first = r2_first;
  assign line_partial = partial_hit & ~full_hit;

  // R3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else if (commit & ~full_hit) begin
      r3_valid <= 1'b1;
    end else if (read_grant) begin
      r3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & ~full_hit) begin
      r3_line <= r2_line[3];
      r3_tag <= line_index;
      r3_partial <= partial_hit;
      r3_entry <= r2_entry;
      r3_burst <= r2_burst;
    end
  end

  assign context_set = r3_valid & read_grant;
  assign context_tag = r3_tag;
  assign context_slot = read_slot;
  assign context_sub = r3_line[2:0];
  assign context_partial = r3_partial;
  assign context_entry = r3_entry;
  assign context_burst = r3_burst;

  // copy of a full hit, beat by beat, never onto a row being written and never when the
  // read-buffer port is taken two cycles later. the copy starts at the row of the first beat and
  // goes on in burst order, so a wrapping burst that starts inside the line does not wait
  assign rest_rows = hit_rows & ~(4'd1 << hit_beat);

  always_comb begin
    next_beat = hit_beat;
    for (int step = 3; step >= 1; step--) begin
      if (rest_rows[2'(hit_beat + 2'(step))]) begin
        next_beat = 2'(hit_beat + 2'(step));
      end
    end
  end

  assign copy_rd_row = {hit_entry, hit_beat};
  assign copy_rd_request = hit_active & ~(data_wr_en & (data_wr_row == copy_rd_row)) & ~rb_write_soon;
  assign copy_issue = copy_rd_request & copy_rd_grant;
  assign copy_issue_row = {hit_line, hit_beat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_active <= 1'b0;
      hit_rows <= '0;
      copy_flight <= '0;
    end else begin
      if (commit & full_hit) begin
        hit_active <= 1'b1;
        hit_rows <= r2_rows;
      end else if (copy_issue) begin
        hit_rows[hit_beat] <= 1'b0;
        hit_active <= rest_rows != 4'd0;
      end
      copy_flight <= {copy_flight[0], copy_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (commit & full_hit) begin
      hit_entry <= r2_entry;
      hit_line <= line_index;
      hit_beat <= r2_start;
    end else if (copy_issue) begin
      hit_beat <= next_beat;
    end
    copy_flight_row <= {copy_flight_row[0], copy_issue_row};
  end

  assign copy_ready = copy_flight[1];
  assign copy_row = copy_flight_row[1];

endmodule
