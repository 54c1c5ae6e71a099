module wcb_evict
  import wcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_sync_n,
  input  logic                                cfg_in_reset,

  input  logic [5:0]                          cfg_low_water,
  input  logic [15:0]                         cfg_idle_timeout,
  input  logic                                flush_req_toggle,
  output logic                                flush_ack_toggle,

  // tag CAM
  output logic                                idle_tick,
  input  logic [WB_LINES-1:0]                 open_entries,
  input  logic [WB_LINES-1:0]                 full_entries,
  input  logic [WB_LINES-1:0]                 idle_entries,
  input  logic [WB_LINES-1:0]                 resting_entries,
  input  logic [WB_LINES-1:0]                 quiet_entries,
  input  logic [WB_IDX_W:0]                   free_count,
  output logic [WB_IDX_W-1:0]                 candidate,
  input  logic [LINE_AW-1:0]                  candidate_line,
  input  logic                                candidate_full,
  output logic                                close_valid,
  output logic [WB_IDX_W-1:0]                 close_entry,
  output logic                                drain_valid,
  output logic [WB_IDX_W-1:0]                 drain_entry,
  output logic                                release_valid,
  output logic [WB_IDX_W-1:0]                 release_entry,
  output logic [HZ_IDX_W-1:0]                 release_index,

  // lines that a close must not overtake
  input  logic [2:0]                          flight_valid,
  input  logic [2:0][LINE_AW-1:0]             flight_line,
  input  logic                                r2_active,
  input  logic [LINE_AW-1:0]                  r2_line,
  input  logic                                r3_valid,
  input  logic [LINE_AW-1:0]                  r3_line,
  output logic                                attempt_valid,
  output logic [LINE_AW-1:0]                  attempt_line,
  output logic                                read_hold,
  output logic [XLINE_W-1:0]                  read_hold_xline,

  // hazard table
  input  logic                                insert_ready,
  output logic                                insert_full,
  output logic                                insert_check_ready,
  output logic [EC_IDX_W-1:0]                 insert_slot,
  input  logic [HZ_ENTRIES-1:0]               need_fill,
  input  logic [HZ_ENTRIES-1:0]               done,
  input  logic [HZ_ENTRIES-1:0][WB_IDX_W-1:0] hazard_entry,
  input  logic [HZ_ENTRIES-1:0][EC_IDX_W-1:0] hazard_slot,
  input  logic                                line_sent,
  input  logic [HZ_IDX_W-1:0]                 line_sent_index,

  // ECC cache
  output logic                                acquire_valid,
  output logic [XLINE_W-1:0]                  acquire_xline,
  output logic [2:0]                          acquire_sub,
  input  logic                                acquire_ok,
  input  logic [EC_IDX_W-1:0]                 acquire_slot,
  input  logic                                acquire_sub_valid,
  input  logic                                acquire_pinned,
  output logic                                acquire_commit,
  output logic                                rmw_fill_request,
  output logic [EC_IDX_W-1:0]                 rmw_fill_slot,
  input  logic                                ecc_clean,

  // a full hit still copying from an entry keeps it from being freed
  input  logic                                hit_reader_active,
  input  logic [WB_IDX_W-1:0]                 hit_reader_entry,

  input  logic                                writes_idle,
  output logic                                flush_writeback
);

  logic [14:0]                 tick_count;
  logic [14:0]                 tick_period;

  logic                        flush_active;
  logic                        buffer_empty;
  logic                        low_water;
  logic [WB_LINES-1:0]         aged;
  logic [WB_LINES-1:0]         eligible;
  logic [WB_IDX_W-1:0]         pointer;
  logic [WB_IDX_W-1:0]         pick;
  logic                        pick_valid;

  logic                        fetch_valid;
  logic [WB_IDX_W-1:0]         fetch_entry;
  logic                        try_valid;
  logic [WB_IDX_W-1:0]         try_entry;
  logic [LINE_AW-1:0]          try_line;
  logic                        try_full;
  logic                        read_overtakes;
  logic                        write_overtakes;
  logic                        overtakes;

  logic                        read_refused;
  logic                        wait_valid;
  logic [WB_IDX_W-1:0]         wait_entry;
  logic [6:0]                  wait_count;

  logic [HZ_ENTRIES-1:0]       releasable;
  logic [HZ_IDX_W-1:0]         release_pick;
  logic [HZ_IDX_W-1:0]         fill_pick;

  // idle tick, twice per timeout: an entry with three ticks unwritten has been idle for at
  // least the timeout and at most one and a half of it
  assign tick_period = (cfg_idle_timeout[15:1] == 15'd0) ? 15'd1 : cfg_idle_timeout[15:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      idle_tick <= 1'b0;
    end else if ((cfg_idle_timeout != 16'd0) & (tick_count >= tick_period - 15'd1)) begin
      tick_count <= '0;
      idle_tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 15'(cfg_idle_timeout != 16'd0);
      idle_tick <= 1'b0;
    end
  end

  // victims: full and idle entries, the most idle entries below the low-water mark, all on a flush
  assign flush_active = flush_req_toggle ^ flush_ack_toggle;
  assign buffer_empty = (free_count == (WB_IDX_W + 1)'(WB_LINES));
  assign low_water = (free_count < (WB_IDX_W + 1)'(cfg_low_water));
  assign aged = (|resting_entries) ? resting_entries : ((|quiet_entries) ? quiet_entries : open_entries);

  always_comb begin
    eligible = full_entries | idle_entries;
    if (flush_active) begin
      eligible = eligible | open_entries;
    end
    if (low_water) begin
      eligible = eligible | aged;
    end
  end

  // one attempt at a time, each search starting after the last candidate, so a stream closes
  // its entries in the order they filled and a blocked entry does not hold up the others
  always_comb begin
    logic [WB_LINES-1:0] ahead;
    logic [WB_IDX_W-1:0] first_ahead;
    logic [WB_IDX_W-1:0] first_any;
    for (int entry = 0; entry < WB_LINES; entry++) begin
      ahead[entry] = eligible[entry] & (WB_IDX_W'(entry) >= pointer);
    end
    first_ahead = '0;
    first_any = '0;
    for (int entry = WB_LINES - 1; entry >= 0; entry--) begin
      if (ahead[entry]) begin
        first_ahead = WB_IDX_W'(entry);
      end
      if (eligible[entry]) begin
        first_any = WB_IDX_W'(entry);
      end
    end
    pick = (|ahead) ? first_ahead : first_any;
    pick_valid = (|eligible) & ~fetch_valid & ~try_valid & insert_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      fetch_valid <= 1'b0;
      try_valid <= 1'b0;
    end else begin
      if (try_valid) begin
        pointer <= (try_entry == WB_IDX_W'(WB_LINES - 1)) ? '0 : try_entry + WB_IDX_W'(1);
      end
      fetch_valid <= pick_valid;
      try_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry <= pick;
    try_entry <= fetch_entry;
    try_line <= candidate_line;
    try_full <= candidate_full;
  end

  assign candidate = fetch_entry;

  // close attempt: the write in W1 is held by the attempt itself, later stages must have drained,
  // and a read in R2 or R3 must have taken its decision
  assign attempt_valid = try_valid;
  assign attempt_line = try_line;

  always_comb begin
    read_overtakes = (r2_active & (r2_line == try_line)) | (r3_valid & (r3_line == try_line));
    write_overtakes = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      write_overtakes = write_overtakes | (flight_valid[stage] & (flight_line[stage] == try_line));
    end
  end

  assign overtakes = read_overtakes | write_overtakes;

  assign acquire_valid = try_valid;
  assign acquire_xline = try_line[LINE_AW-1:3];
  assign acquire_sub = try_line[2:0];
  assign close_valid = try_valid & open_entries[try_entry] & insert_ready & ~overtakes & acquire_ok;
  assign close_entry = try_entry;
  assign acquire_commit = close_valid;
  assign insert_full = try_full;
  assign insert_check_ready = acquire_sub_valid;
  assign insert_slot = acquire_slot;

  // close held back by reads. the first entry refused only by reads of its ECC line (a read pin,
  // or a read of its line in R2 or R3) is tracked, and once it has waited CLOSE_HOLD_WAIT cycles
  // R1 stops reads of that ECC line until the entry is closed, is no longer eligible or is refused
  // by a write of its line
  assign read_refused = try_valid & open_entries[try_entry] & insert_ready & ~write_overtakes &
                        (read_overtakes | acquire_pinned);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_count <= '0;
    end else if (wait_valid) begin
      // a write of its line in flight refuses it too, and holding reads cannot cure that
      if (~open_entries[wait_entry] | ~eligible[wait_entry] |
          (try_valid & (try_entry == wait_entry) & write_overtakes)) begin
        wait_valid <= 1'b0;
      end
      if (~read_hold) begin
        wait_count <= wait_count + 7'd1;
      end
    end else if (read_refused) begin
      wait_valid <= 1'b1;
      wait_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (~wait_valid & read_refused) begin
      wait_entry <= try_entry;
      read_hold_xline <= try_line[LINE_AW-1:3];
    end
  end

  assign read_hold = wait_valid & (wait_count == 7'(CLOSE_HOLD_WAIT));

  // check bytes needed to correct a read-modify-write fill
  always_comb begin
    fill_pick = '0;
    for (int index = HZ_ENTRIES - 1; index >= 0; index--) begin
      if (need_fill[index]) begin
        fill_pick = HZ_IDX_W'(index);
      end
    end
  end

  assign rmw_fill_request = |need_fill;
  assign rmw_fill_slot = hazard_slot[fill_pick];

  // the last beat taken marks the entry, so later reads wait instead of copying
  assign drain_valid = line_sent;
  assign drain_entry = hazard_entry[line_sent_index];

  // release of a finished line frees its buffer entry in the same cycle
  always_comb begin
    for (int index = 0; index < HZ_ENTRIES; index++) begin
      releasable[index] = done[index] & ~(hit_reader_active & (hazard_entry[index] == hit_reader_entry));
    end
    release_pick = '0;
    for (int index = HZ_ENTRIES - 1; index >= 0; index--) begin
      if (releasable[index]) begin
        release_pick = HZ_IDX_W'(index);
      end
    end
  end

  assign release_valid = |releasable;
  assign release_index = release_pick;
  assign release_entry = hazard_entry[release_pick];

  // a flush closes everything, then writes back every dirty ECC line once the buffer is empty.
  // the acknowledge is read by the configuration clock and takes the synchronous reset
  assign flush_writeback = flush_active & buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_ack_toggle <= 1'b0;
    end else if (cfg_in_reset) begin
      flush_ack_toggle <= 1'b0;
    end else if (flush_active & buffer_empty & ecc_clean & writes_idle) begin
      flush_ack_toggle <= flush_req_toggle;
    end
  end

endmodule
