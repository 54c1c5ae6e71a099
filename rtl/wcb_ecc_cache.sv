module wcb_ecc_cache
  import wcb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // acquire for a line being closed
  input  logic                               acquire_valid,
  input  logic [XLINE_W-1:0]                 acquire_xline,
  input  logic [2:0]                         acquire_sub,
  output logic                               acquire_ok,
  output logic [EC_IDX_W-1:0]                acquire_slot,
  output logic                               acquire_sub_valid,
  output logic                               acquire_pinned,
  input  logic                               acquire_commit,

  // acquire for a read that needs DRAM
  input  logic                               read_valid,
  input  logic [XLINE_W-1:0]                 read_xline,
  input  logic [2:0]                         read_sub,
  output logic                               read_grant,
  output logic [EC_IDX_W-1:0]                read_slot,
  input  logic                               read_unpin,
  input  logic [EC_IDX_W-1:0]                read_unpin_slot,

  // fill needed by a read-modify-write
  input  logic                               rmw_fill_request,
  input  logic [EC_IDX_W-1:0]                rmw_fill_slot,
  output logic                               fill_done,
  output logic [EC_IDX_W-1:0]                fill_done_slot,

  // check bytes of a written line
  input  logic                               check_valid,
  input  logic [EC_IDX_W-1:0]                check_slot,
  input  logic [2:0]                         check_sub,
  input  logic [63:0]                        check_bytes,
  input  logic [HZ_IDX_W-1:0]                check_hazard,
  output logic [1:0]                         check_space,
  output logic                               check_stored,
  output logic [HZ_IDX_W-1:0]                check_stored_hazard,

  // scheduler commands
  output logic                               wb_cmd_request,
  output logic [LINE_AW-1:0]                 wb_cmd_line,
  input  logic                               wb_cmd_grant,
  output logic                               fill_cmd_request,
  output logic [LINE_AW-1:0]                 fill_cmd_line,
  input  logic                               fill_cmd_grant,
  output logic                               fill_outstanding,

  // write-back beats
  output logic [4:0]                         wb_rows,
  output logic                               wb_loading,
  input  logic [1:0]                         wb_beat,
  output logic [127:0]                       wb_beat_data,
  output logic [15:0]                        wb_beat_mask,
  input  logic                               wb_sent,

  // fill return
  input  logic                               fill_beat_valid,
  input  logic [127:0]                       fill_beat_data,

  // check-byte reads of returning data
  input  logic                               lookup_rd_en,
  input  logic [EROW_W-1:0]                  lookup_rd_row,

  // flush
  input  logic                               flush_writeback,
  output logic                               clean,

  output logic [EC_LINES-1:0][XLINE_W-1:0]   tags,

  // u_ecc_store
  output logic                               store_wr_en,
  output logic [3:0]                         store_wr_mask,
  output logic [EROW_W-1:0]                  store_wr_row,
  output logic [31:0]                        store_wr_data,
  output logic                               store_rd_en,
  output logic [EROW_W-1:0]                  store_rd_row,
  input  logic [31:0]                        store_rd_data
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_ISSUED,
    FILL_RECEIVE,
    FILL_WRITE
  } fill_state_t;

  typedef enum logic {
    WB_IDLE,
    WB_BUSY
  } wb_state_t;

  // lines
  logic [EC_LINES-1:0]                present;
  logic [EC_LINES-1:0][7:0]           sub_valid;
  logic [EC_LINES-1:0][7:0]           dirty;
  logic [EC_LINES-1:0][6:0]           read_pins;
  logic [EC_LINES-1:0][3:0]           evict_pins;
  logic [EC_LINES-1:0]                filling;
  logic [EC_LINES-1:0]                loading;
  logic [EC_LINES-1:0]                protect;
  logic [EC_IDX_W-1:0]                victim_pointer;

  logic [EC_LINES-1:0]                pinned;
  logic [EC_LINES-1:0]                replaceable;
  logic [EC_LINES-1:0]                acquire_hits;
  logic [EC_LINES-1:0]                read_hits;
  logic                               acquire_hit;
  logic                               read_hit;
  logic                               victim_available;
  logic [EC_IDX_W-1:0]                victim;
  logic                               victim_wanted;
  logic                               victim_wanted_seen;
  logic                               acquire_allocate;

  // fill engine
  fill_state_t                        fill_state;
  logic [EC_IDX_W-1:0]                fill_slot;
  logic [XLINE_W-1:0]                 fill_xline;
  logic                               fill_for_read;
  logic [3:0]                         fill_count;
  logic [3:0][127:0]                  fill_line;
  logic                               fill_from_rmw;
  logic                               fill_from_read;
  logic                               fill_allocate;
  logic                               fill_row_write;
  logic                               fill_row_skip;
  logic [31:0]                        fill_row_data;

  // write-back engine
  wb_state_t                          wb_state;
  logic [EC_IDX_W-1:0]                wb_slot;
  logic [XLINE_W-1:0]                 wb_xline;
  logic [7:0]                         wb_mask;
  logic [15:0][31:0]                  wb_line;
  logic [4:0]                         wb_issued;
  logic [4:0]                         wb_landed;
  logic [1:0]                         wb_landing;
  logic                               wb_granted;
  logic [1:0][3:0]                    wb_landing_row;
  logic                               wb_read;
  logic [EROW_W-1:0]                  wb_read_row;
  logic [EC_LINES-1:0]                wb_full;
  logic [EC_LINES-1:0]                wb_victims;
  logic [EC_LINES-1:0]                wb_flush;
  logic [EC_LINES-1:0]                wb_candidates;
  logic [EC_IDX_W-1:0]                wb_pick;
  logic                               wb_start;

  // check-byte queue, two entries
  logic [1:0]                         check_count;
  logic                               check_head;
  logic                               check_phase;
  logic [1:0][EC_IDX_W-1:0]           queue_slot;
  logic [1:0][2:0]                    queue_sub;
  logic [1:0][63:0]                   queue_bytes;
  logic [1:0][HZ_IDX_W-1:0]           queue_hazard;
  logic                               check_write;
  logic                               check_pop;
  logic [EC_IDX_W-1:0]                head_slot;
  logic [2:0]                         head_sub;

  function automatic logic [EC_IDX_W-1:0] first_set(input logic [EC_LINES-1:0] vector);
    logic [EC_IDX_W-1:0] index;
    index = '0;
    for (int slot = EC_LINES - 1; slot >= 0; slot--) begin
      if (vector[slot]) begin
        index = EC_IDX_W'(slot);
      end
    end
    return index;
  endfunction

  function automatic logic [EC_IDX_W-1:0] encode(input logic [EC_LINES-1:0] onehot);
    logic [EC_IDX_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < EC_LINES; slot++) begin
      if (onehot[slot]) begin
        index = index | EC_IDX_W'(slot);
      end
    end
    return index;
  endfunction

  // lookups
  always_comb begin
    for (int slot = 0; slot < EC_LINES; slot++) begin
      pinned[slot] = (|read_pins[slot]) | (|evict_pins[slot]);
      replaceable[slot] = ~present[slot] |
                          (~(|dirty[slot]) & ~pinned[slot] & ~filling[slot] & ~loading[slot] & ~protect[slot]);
      acquire_hits[slot] = present[slot] & (tags[slot] == acquire_xline);
      read_hits[slot] = present[slot] & (tags[slot] == read_xline);
    end
  end

  assign acquire_hit = |acquire_hits;
  assign read_hit = |read_hits;
  assign read_slot = encode(read_hits);

  // victims: empty slots first, then clean unpinned ones after a rotating pointer
  always_comb begin
    logic [EC_LINES-1:0] rotated;
    for (int slot = 0; slot < EC_LINES; slot++) begin
      rotated[slot] = replaceable[EC_IDX_W'(slot) + victim_pointer];
    end
    victim_available = |replaceable;
    victim = (&present) ? first_set(rotated) + victim_pointer : first_set(~present);
  end

  // a fill that allocates has the victim to itself in its cycle
  assign fill_from_rmw = (fill_state == FILL_IDLE) & rmw_fill_request;
  assign fill_from_read = (fill_state == FILL_IDLE) & ~rmw_fill_request & read_valid & ~read_grant &
                          ~(read_hit & filling[read_slot]) & (read_hit | victim_available);
  assign fill_allocate = fill_from_read & ~read_hit;

  assign acquire_slot = acquire_hit ? encode(acquire_hits) : victim;
  assign acquire_sub_valid = acquire_hit & sub_valid[encode(acquire_hits)][acquire_sub];
  assign acquire_pinned = acquire_hit & (|read_pins[encode(acquire_hits)]);
  assign acquire_ok = acquire_hit ? ~acquire_pinned : (victim_available & ~fill_allocate);
  assign acquire_allocate = acquire_commit & ~acquire_hit;

  assign read_grant = read_valid & read_hit & sub_valid[read_slot][read_sub];

  assign victim_wanted = (acquire_valid & ~acquire_hit & ~victim_available) |
                         ((fill_state == FILL_IDLE) & read_valid & ~read_hit & ~victim_available);

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      sub_valid <= '0;
      dirty <= '0;
      read_pins <= '0;
      evict_pins <= '0;
      filling <= '0;
      loading <= '0;
      protect <= '0;
      victim_pointer <= '0;
      victim_wanted_seen <= 1'b0;
    end else begin
      victim_wanted_seen <= victim_wanted;
      for (int slot = 0; slot < EC_LINES; slot++) begin
        read_pins[slot] <= read_pins[slot] + 7'(read_grant & (read_slot == EC_IDX_W'(slot))) -
                           7'(read_unpin & (read_unpin_slot == EC_IDX_W'(slot)));
        evict_pins[slot] <= evict_pins[slot] + 4'(acquire_commit & (acquire_slot == EC_IDX_W'(slot))) -
                            4'(check_pop & (head_slot == EC_IDX_W'(slot)));
        if (read_grant & (read_slot == EC_IDX_W'(slot))) begin
          protect[slot] <= 1'b0;
        end
      end

      if (acquire_allocate) begin
        present[victim] <= 1'b1;
        sub_valid[victim] <= '0;
        dirty[victim] <= '0;
        protect[victim] <= 1'b0;
        victim_pointer <= victim + EC_IDX_W'(1);
      end

      if (fill_allocate) begin
        present[victim] <= 1'b1;
        sub_valid[victim] <= '0;
        dirty[victim] <= '0;
        protect[victim] <= 1'b0;
        victim_pointer <= victim + EC_IDX_W'(1);
      end

      if (fill_from_rmw) begin
        filling[rmw_fill_slot] <= 1'b1;
      end else if (fill_from_read) begin
        filling[read_hit ? read_slot : victim] <= 1'b1;
      end

      if (fill_done) begin
        filling[fill_slot] <= 1'b0;
        sub_valid[fill_slot] <= 8'hFF;
        protect[fill_slot] <= fill_for_read;
      end

      // a sub-block is valid from its first row, and dirty once both rows are in
      if (check_write & ~check_phase) begin
        sub_valid[head_slot][head_sub] <= 1'b1;
      end
      if (check_pop) begin
        dirty[head_slot][head_sub] <= 1'b1;
      end

      if (wb_start) begin
        dirty[wb_pick] <= '0;
        loading[wb_pick] <= 1'b1;
      end
      if ((wb_state == WB_BUSY) & (wb_landed == 5'd16)) begin
        loading[wb_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acquire_allocate) begin
      tags[victim] <= acquire_xline;
    end
    if (fill_allocate) begin
      tags[victim] <= read_xline;
    end
  end

  // fill engine: one ECC line fill at a time
  assign fill_row_skip = sub_valid[fill_slot][fill_count[3:1]];
  assign fill_row_write = (fill_state == FILL_WRITE) & ~fill_row_skip;
  assign fill_row_data = fill_line[fill_count[3:2]][32 * fill_count[1:0] +: 32];
  assign fill_done = (fill_state == FILL_WRITE) & (fill_count == 4'd15);
  assign fill_done_slot = fill_slot;
  assign fill_outstanding = (fill_state == FILL_ISSUED) | (fill_state == FILL_RECEIVE);

  // the fill waits while a write-back of the same line still has its command or a beat to send
  assign fill_cmd_request = (fill_state == FILL_WAIT) & ~((wb_state != WB_IDLE) & (wb_xline == fill_xline));
  assign fill_cmd_line = ECC_LINE_BASE + LINE_AW'(fill_xline);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_count <= '0;
      fill_for_read <= 1'b0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          fill_count <= '0;
          if (fill_from_rmw | fill_from_read) begin
            fill_state <= FILL_WAIT;
            fill_for_read <= fill_from_read;
          end
        end
        FILL_WAIT: begin
          if (fill_cmd_request & fill_cmd_grant) begin
            fill_state <= FILL_ISSUED;
          end
        end
        FILL_ISSUED, FILL_RECEIVE: begin
          if (fill_beat_valid) begin
            fill_count <= fill_count + 4'd1;
            fill_state <= (fill_count == 4'd3) ? FILL_WRITE : FILL_RECEIVE;
            if (fill_count == 4'd3) begin
              fill_count <= '0;
            end
          end
        end
        FILL_WRITE: begin
          fill_count <= fill_count + 4'd1;
          if (fill_done) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_from_rmw) begin
      fill_slot <= rmw_fill_slot;
      fill_xline <= tags[rmw_fill_slot];
    end else if (fill_from_read) begin
      fill_slot <= read_hit ? read_slot : victim;
      fill_xline <= read_xline;
    end
    if (fill_beat_valid & ((fill_state == FILL_ISSUED) | (fill_state == FILL_RECEIVE))) begin
      fill_line[fill_count[1:0]] <= fill_beat_data;
    end
  end

  // write-back order is full lines at once, then victims, then every dirty line on a flush.
  // a line whose check bytes are half written is left alone until both rows are in
  always_comb begin
    for (int slot = 0; slot < EC_LINES; slot++) begin
      logic available;
      available = present[slot] & ~loading[slot] & ~filling[slot] &
                  ~((check_count != 2'd0) & (head_slot == EC_IDX_W'(slot)));
      wb_full[slot] = available & (&dirty[slot]);
      wb_victims[slot] = available & (|dirty[slot]) & ~pinned[slot];
      wb_flush[slot] = available & (|dirty[slot]);
    end
  end

  assign wb_candidates = (|wb_full) ? wb_full :
                         (victim_wanted_seen ? wb_victims : (flush_writeback ? wb_flush : '0));
  assign wb_pick = first_set(wb_candidates);
  assign wb_start = (wb_state == WB_IDLE) & (|wb_candidates);

  // reads of returning data have port 1 first, and the load also steps aside from a row written
  // in the same cycle. back-to-back returns can fill every cycle, so the scheduler interface
  // issues no new read command while the load runs (wb_loading)
  assign wb_read_row = {wb_slot, wb_issued[3:0]};
  assign wb_read = (wb_state == WB_BUSY) & ~wb_issued[4] & ~lookup_rd_en &
                   ~(store_wr_en & (store_wr_row == wb_read_row));

  // the command goes out while the register loads, and each beat leaves once its rows are in,
  // so the load overlaps the line writes queued ahead of it
  assign wb_cmd_request = (wb_state == WB_BUSY) & ~wb_granted;
  assign wb_rows = wb_landed;
  assign wb_loading = (wb_state == WB_BUSY) & ~wb_issued[4];
  assign wb_cmd_line = ECC_LINE_BASE + LINE_AW'(wb_xline);
  assign wb_beat_data = {wb_line[4 * wb_beat + 3], wb_line[4 * wb_beat + 2],
                         wb_line[4 * wb_beat + 1], wb_line[4 * wb_beat]};
  assign wb_beat_mask = {{8{wb_mask[2 * wb_beat + 1]}}, {8{wb_mask[2 * wb_beat]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_issued <= '0;
      wb_landed <= '0;
      wb_landing <= '0;
      wb_granted <= 1'b0;
    end else begin
      wb_landing <= {wb_landing[0], wb_read};
      case (wb_state)
        WB_IDLE: begin
          wb_issued <= '0;
          wb_landed <= '0;
          wb_granted <= 1'b0;
          if (wb_start) begin
            wb_state <= WB_BUSY;
          end
        end
        default: begin
          wb_issued <= wb_issued + 5'(wb_read);
          wb_landed <= wb_landed + 5'(wb_landing[1]);
          if (wb_cmd_grant) begin
            wb_granted <= 1'b1;
          end
          if (wb_sent) begin
            wb_state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_slot <= wb_pick;
      wb_xline <= tags[wb_pick];
      wb_mask <= dirty[wb_pick];
    end
    wb_landing_row <= {wb_landing_row[0], wb_issued[3:0]};
    if (wb_landing[1]) begin
      wb_line[wb_landing_row[1]] <= store_rd_data;
    end
  end

  // check bytes go in as two rows a sub-block, held off a line that is being loaded
  assign head_slot = queue_slot[check_head];
  assign head_sub = queue_sub[check_head];
  assign check_write = (check_count != 2'd0) & ~loading[head_slot] & ~fill_row_write;
  assign check_pop = check_write & check_phase;
  assign check_space = 2'd2 - check_count;
  assign check_stored = check_pop;
  assign check_stored_hazard = queue_hazard[check_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_count <= '0;
      check_head <= 1'b0;
      check_phase <= 1'b0;
    end else begin
      check_count <= check_count + 2'(check_valid) - 2'(check_pop);
      check_head <= check_head ^ check_pop;
      if (check_write) begin
        check_phase <= ~check_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      queue_slot[check_head ^ check_count[0]] <= check_slot;
      queue_sub[check_head ^ check_count[0]] <= check_sub;
      queue_bytes[check_head ^ check_count[0]] <= check_bytes;
      queue_hazard[check_head ^ check_count[0]] <= check_hazard;
    end
  end

  // u_ecc_store ports
  assign store_wr_en = fill_row_write | check_write;
  assign store_wr_mask = 4'hF;
  assign store_wr_row = fill_row_write ? {fill_slot, fill_count} : {head_slot, head_sub, check_phase};
  assign store_wr_data = fill_row_write ? fill_row_data :
                         (check_phase ? queue_bytes[check_head][63:32] : queue_bytes[check_head][31:0]);
  assign store_rd_en = lookup_rd_en | wb_read;
  assign store_rd_row = lookup_rd_en ? lookup_rd_row : wb_read_row;

  assign clean = ~(|dirty) & (wb_state == WB_IDLE) & (check_count == 2'd0);

endmodule
