module wcb_rd_order
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // bursts, entered when they start at R1 and settled in the next cycle from R1's decode
  output logic                     burst_available,
  output logic [RD_IDX_W-1:0]      burst_index,
  input  logic                     burst_alloc,
  input  logic [ID_W-1:0]          burst_id,
  input  logic [11:0]              burst_addr,
  input  logic [7:0]               burst_len,
  input  logic [2:0]               burst_size,
  input  logic [1:0]               burst_type,
  input  logic [1:0]               burst_resp,

  // an older burst of the same ID still waits for a merge of buffered bytes
  input  logic [RD_IDX_W-1:0]      r2_burst,
  output logic                     r2_hold,
  input  logic                     merge_done,
  input  logic [RD_IDX_W-1:0]      merge_done_burst,

  // read-buffer lines, one for each line that a burst visits
  output logic                     line_available,
  output logic [RB_IDX_W-1:0]      line_index,
  input  logic                     line_alloc,
  input  logic [RD_IDX_W-1:0]      line_burst,
  input  logic                     line_first,
  input  logic                     line_partial,

  // beats written to the read buffer
  input  logic                     fill_ready,
  input  logic [ROW_W-1:0]         fill_row,
  input  logic [1:0]               fill_errors,
  input  logic                     copy_ready,
  input  logic [ROW_W-1:0]         copy_row,
  input  logic                     copy_issue,
  input  logic [ROW_W-1:0]         copy_issue_row,

  // read-buffer and write-buffer read data
  output logic                     rb_rd_en,
  output logic [ROW_W-1:0]         rb_rd_row,
  input  logic [127:0]             rb_rd_data,
  input  logic [127:0]             wb_rd_data,

  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [ID_W-1:0]          axi_rid,
  output logic [127:0]             axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rlast
);

  localparam int R_W = 128 + ID_W + 2 + 1;

  // bursts
  logic [RD_BURSTS-1:0]                 valid;
  logic [RD_BURSTS-1:0][ID_W-1:0]       id;
  logic [RD_BURSTS-1:0][11:0]           addr;
  logic [RD_BURSTS-1:0][7:0]            len;
  logic [RD_BURSTS-1:0][2:0]            size;
  logic [RD_BURSTS-1:0][1:0]            kind;
  logic                                 settling;
  logic [RD_IDX_W-1:0]                  settle_index;
  logic [RD_BURSTS-1:0]                 wrap;
  logic [RD_BURSTS-1:0][11:0]           container;
  logic [RD_BURSTS-1:0][1:0]            resp;
  logic [RD_BURSTS-1:0][3:0]            waits;
  logic [RD_BURSTS-1:0][6:0]            merges;
  logic [RD_BURSTS-1:0]                 merging;
  logic [RD_BURSTS-1:0]                 head_known;
  logic [RD_BURSTS-1:0]                 head_ready;
  logic [RD_BURSTS-1:0][RB_IDX_W-1:0]   head_line;
  logic [RD_BURSTS-1:0][RB_IDX_W-1:0]   tail_line;
  logic [RD_BURSTS-1:0][6:0]            lines_left;
  logic [RD_BURSTS-1:0]                 room;
  logic [11:0]                          settle_addr;
  logic [11:0]                          settle_container;
  logic [12:0]                          settle_last;
  logic [6:0]                           settle_span;
  logic [6:0]                           settle_lines;

  // read-buffer lines
  logic [RB_LINES-1:0]                  line_valid;
  logic [RB_LINES-1:0][3:0]             beat_ready;
  logic [RB_LINES-1:0][3:0][1:0]        word_error;
  logic [RB_LINES-1:0]                  next_known;
  logic [RB_LINES-1:0][RB_IDX_W-1:0]    next_line;
  logic                                 choice_valid;
  logic [RB_IDX_W-1:0]                  choice;
  logic [RB_LINES-1:0]                  next_free;
  logic [6:0]                           free_lines;
  logic                                 line_taken;
  logic                                 line_freed;

  // R generator
  logic                                 streaming;
  logic [RD_IDX_W-1:0]                  current;
  logic [11:0]                          beat_addr;
  logic [8:0]                           beats_left;
  logic [RB_IDX_W-1:0]                  beat_line;
  logic                                 line_done;
  logic [RD_BURSTS-1:0]                 eligible;
  logic [RD_BURSTS-1:0]                 head_bypass;
  logic [RD_IDX_W-1:0]                  pointer;
  logic [RD_IDX_W-1:0]                  pick;
  logic                                 pick_valid;
  logic [RD_IDX_W-1:0]                  use_burst;
  logic [11:0]                          use_addr;
  logic [8:0]                           use_left;
  logic [RB_IDX_W-1:0]                  use_line;
  logic                                 use_error;
  logic [ROW_W-1:0]                     use_row;
  logic                                 use_bypass;
  logic                                 use_ready;
  logic                                 issue;
  logic                                 last_beat;
  logic [11:0]                          following;
  logic                                 line_change;
  logic [15:0]                          lanes;
  logic [1:0]                           touched;
  logic [1:0]                           beat_resp;
  logic [RB_IDX_W-1:0]                  issued_line;
  logic [5:0]                           issued_addr;
  logic [2:0]                           issued_size;
  logic [1:0]                           issued_error;
  logic [ID_W-1:0]                      issued_id;
  logic                                 issued_last;
  logic                                 done_burst;
  logic                                 finished;
  logic [RD_IDX_W-1:0]                  finished_burst;
  logic                                 free_passed;
  logic                                 free_last;
  logic                                 free_held;
  logic [RB_IDX_W-1:0]                  free_held_line;
  logic [3:0]                           same_id_waits;

  // landing pipeline and R queue
  logic [1:0]                           flight;
  logic [1:0]                           flight_bypass;
  logic [1:0]                           flight_zero;
  logic [ID_W+2:0]                      landing_info;
  logic [2:0]                           in_flight;
  logic [3:0][R_W-4:0]                  r_queue;
  logic [3:0][2:0]                      r_flags;
  logic [2:0]                           r_count;
  logic                                 r_pop;
  logic                                 land;
  logic [127:0]                         land_data;

  function automatic logic [RD_IDX_W-1:0] first_burst(input logic [RD_BURSTS-1:0] vector);
    logic [RD_IDX_W-1:0] index;
    index = '0;
    for (int burst = RD_BURSTS - 1; burst >= 0; burst--) begin
      if (vector[burst]) begin
        index = RD_IDX_W'(burst);
      end
    end
    return index;
  endfunction

  // burst table
  assign burst_available = ~(&valid);
  assign burst_index = first_burst(~valid);
  // a read waits while an older read of its ID has a partial hit whose buffered bytes are not
  // merged yet, since that merge may take bytes newer than any that this read could see now
  always_comb begin
    for (int burst = 0; burst < RD_BURSTS; burst++) begin
      merging[burst] = valid[burst] & (merges[burst] != 7'd0) & (id[burst] == id[r2_burst]) &
                       (RD_IDX_W'(burst) != r2_burst);
    end
  end

  assign r2_hold = |merging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      waits <= '0;
      merges <= '0;
      head_known <= '0;
      head_ready <= '0;
    end else begin
      for (int burst = 0; burst < RD_BURSTS; burst++) begin
        if (finished & valid[burst] & (id[burst] == id[finished_burst]) & (waits[burst] != 4'd0)) begin
          waits[burst] <= waits[burst] - 4'd1;
        end
        if (head_known[burst] & ((fill_ready & (fill_row == {head_line[burst], addr[burst][5:4]})) |
                                 (copy_ready & (copy_row == {head_line[burst], addr[burst][5:4]})))) begin
          head_ready[burst] <= 1'b1;
        end
      end
      if (finished) begin
        valid[finished_burst] <= 1'b0;
      end
      for (int burst = 0; burst < RD_BURSTS; burst++) begin
        merges[burst] <= merges[burst] +
                         {6'd0, line_alloc & line_partial & (line_burst == RD_IDX_W'(burst))} -
                         {6'd0, merge_done & (merge_done_burst == RD_IDX_W'(burst))};
      end
      if (burst_alloc) begin
        valid[burst_index] <= 1'b1;
        head_known[burst_index] <= 1'b0;
        head_ready[burst_index] <= 1'b0;
      end
      if (settling) begin
        head_ready[settle_index] <= (burst_resp != RESP_OKAY);
        waits[settle_index] <= same_id_waits;
      end
      if (line_alloc & line_first) begin
        head_known[line_burst] <= 1'b1;
      end
    end
  end

  // bursts of this ID already waiting, not counting one that finishes now
  always_comb begin
    same_id_waits = '0;
    for (int burst = 0; burst < RD_BURSTS; burst++) begin
      if (valid[burst] & (id[burst] == id[settle_index]) & (RD_IDX_W'(burst) != settle_index) &
          ~(finished & (finished_burst == RD_IDX_W'(burst)))) begin
        same_id_waits = same_id_waits + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_alloc) begin
      id[burst_index] <= burst_id;
      addr[burst_index] <= burst_addr;
      len[burst_index] <= burst_len;
      size[burst_index] <= burst_size;
      kind[burst_index] <= burst_type;
    end
    if (settling) begin
      wrap[settle_index] <= (kind[settle_index] == BURST_WRAP);
      container[settle_index] <= wrap_mask(len[settle_index], size[settle_index]);
      resp[settle_index] <= burst_resp;
    end
    settle_index <= burst_index;
    if (line_alloc) begin
      tail_line[line_burst] <= choice;
      if (line_first) begin
        head_line[line_burst] <= choice;
      end
    end
  end

  // read-buffer lines that a burst visits
  assign settle_addr = addr[settle_index];
  assign settle_container = wrap_mask(len[settle_index], size[settle_index]);
  assign settle_last = {1'b0, settle_addr & ~size_mask(size[settle_index])} +
                       (13'(len[settle_index]) << size[settle_index]);
  assign settle_span = settle_last[12:6] - {1'b0, settle_addr[11:6]} + 7'd1;

  // a WRAP burst that starts inside a line visits that line twice. an INCR burst that crosses
  // 4 KB can visit 65 lines, and is counted as 64 so that it can still start once it holds them
  always_comb begin
    if (burst_resp != RESP_OKAY) begin
      settle_lines = 7'd0;
    end else if (kind[settle_index] == BURST_WRAP) begin
      settle_lines = (settle_container[11:6] == 6'd0) ? 7'd1 :
                     (7'(settle_container[11:6]) + 7'd1 + 7'(settle_addr[5:0] != 6'd0));
    end else begin
      settle_lines = (settle_span > 7'd64) ? 7'd64 : settle_span;
    end
  end

  always_ff @(posedge clk) begin
    for (int burst = 0; burst < RD_BURSTS; burst++) begin
      if (line_alloc & (line_burst == RD_IDX_W'(burst)) & (lines_left[burst] != 7'd0)) begin
        lines_left[burst] <= lines_left[burst] - 7'd1;
      end
    end
    if (settling) begin
      lines_left[settle_index] <= settle_lines;
    end
  end

  // free lines, counted a cycle late so that neither the commit nor the issue reaches the adder.
  // the late allocation can make the count one too high, which the strict compare below covers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_taken <= 1'b0;
      line_freed <= 1'b0;
      free_lines <= 7'(RB_LINES);
    end else begin
      line_taken <= line_alloc;
      line_freed <= free_passed;
      free_lines <= free_lines + 7'(line_freed) + 7'(free_held) - 7'(line_taken);
    end
  end

  // a burst starts only when the read buffer can hold every line it has yet to visit, because
  // once it sends a beat no other burst can free a line for it. the compare is registered to
  // keep it off the pick, and it only grows stale in the safe direction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= '0;
    end else begin
      for (int burst = 0; burst < RD_BURSTS; burst++) begin
        room[burst] <= (free_lines > lines_left[burst]) | (lines_left[burst] == 7'd0);
      end
      if (settling) begin
        room[settle_index] <= (burst_resp != RESP_OKAY);
      end
    end
  end

  // read-buffer line allocation, the current choice masked out as in the tag CAM
  assign next_free = ~line_valid & ~(choice_valid ? (RB_LINES'(1) << choice) : '0);
  assign line_available = choice_valid;
  assign line_index = choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice <= '0;
    end else begin
      choice_valid <= |next_free;
      choice <= '0;
      for (int line = RB_LINES - 1; line >= 0; line--) begin
        if (next_free[line]) begin
          choice <= RB_IDX_W'(line);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      beat_ready <= '0;
      word_error <= '0;
      next_known <= '0;
    end else begin
      if (free_passed) begin
        line_valid[beat_line] <= 1'b0;
      end
      if (free_held) begin
        line_valid[free_held_line] <= 1'b0;
      end
      if (line_alloc) begin
        line_valid[choice] <= 1'b1;
        beat_ready[choice] <= '0;
        word_error[choice] <= '0;
        next_known[choice] <= 1'b0;
        if (~line_first) begin
          next_known[tail_line[line_burst]] <= 1'b1;
        end
      end
      if (fill_ready) begin
        beat_ready[fill_row[ROW_W-1:2]][fill_row[1:0]] <= 1'b1;
        word_error[fill_row[ROW_W-1:2]][fill_row[1:0]] <= fill_errors;
      end
      if (copy_ready) begin
        beat_ready[copy_row[ROW_W-1:2]][copy_row[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_alloc & ~line_first) begin
      next_line[tail_line[line_burst]] <= choice;
    end
  end

  // a burst may start when it is the oldest of its ID, the read buffer has room for the rest of
  // its lines, and its first beat is in the buffer or is being copied there now, which the
  // landing stage takes straight from the write buffer
  always_comb begin
    for (int burst = 0; burst < RD_BURSTS; burst++) begin
      head_bypass[burst] = copy_issue & head_known[burst] & (copy_issue_row == {head_line[burst], addr[burst][5:4]});
      eligible[burst] = valid[burst] & room[burst] & (waits[burst] == 4'd0) &
                        (head_ready[burst] | head_bypass[burst]) &
                        ~(finished & (finished_burst == RD_IDX_W'(burst))) &
                        ~(settling & (settle_index == RD_IDX_W'(burst)));
    end
  end

  always_comb begin
    logic [RD_BURSTS-1:0] rotated;
    for (int burst = 0; burst < RD_BURSTS; burst++) begin
      rotated[burst] = eligible[RD_IDX_W'(burst) + pointer];
    end
    pick = pointer + first_burst(rotated);
    pick_valid = |eligible;
  end

  // beat to issue
  assign in_flight = 3'(flight[0]) + 3'(flight[1]);
  assign use_burst = streaming ? current : pick;
  assign use_addr = streaming ? beat_addr : addr[pick];
  assign use_left = streaming ? beats_left : ({1'b0, len[pick]} + 9'd1);
  assign use_line = streaming ? (line_done ? next_line[beat_line] : beat_line) : head_line[pick];
  assign use_error = (resp[use_burst] != RESP_OKAY);
  assign use_row = {use_line, use_addr[5:4]};
  assign use_bypass = copy_issue & (copy_issue_row == use_row);
  assign use_ready = use_error |
                     ((~streaming | ~line_done | next_known[beat_line]) &
                      (beat_ready[use_line][use_addr[5:4]] | use_bypass));
  assign issue = (streaming | pick_valid) & use_ready & ((r_count + in_flight) < 3'd4);

  assign last_beat = (use_left == 9'd1);
  assign following = next_address(use_addr, size[use_burst], wrap[use_burst], container[use_burst]);
  assign line_change = (following[11:6] != use_addr[11:6]);

  assign done_burst = issue & last_beat;

  // a finished burst leaves the table a cycle after its last beat, which keeps the pick off
  // the path to the waiting counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      settling <= 1'b0;
    end else begin
      finished <= done_burst;
      settling <= burst_alloc;
    end
  end

  always_ff @(posedge clk) begin
    finished_burst <= use_burst;
  end
  assign free_passed = issue & streaming & line_done & ~use_error;
  assign free_last = issue & ~use_error & last_beat;

  // the last line of a burst is freed a cycle late, because a beat taken straight from a full-hit
  // copy is still written into its line two cycles after the issue, and a new owner must not see it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_held <= 1'b0;
    end else begin
      free_held <= free_last;
    end
  end

  always_ff @(posedge clk) begin
    free_held_line <= use_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      pointer <= '0;
      line_done <= 1'b0;
    end else if (issue) begin
      streaming <= ~last_beat;
      line_done <= line_change & ~last_beat & ~use_error;
      if (~streaming) begin
        pointer <= pick + RD_IDX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current <= use_burst;
      beat_addr <= following;
      beats_left <= use_left - 9'd1;
      beat_line <= use_line;
    end
  end

  // rb reads land two cycles later, as do beats taken from a copy in progress
  assign rb_rd_en = issue & ~use_error & ~use_bypass;
  assign rb_rd_row = use_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_bypass <= {flight_bypass[0], use_bypass & ~use_error};
    flight_zero <= {flight_zero[0], use_error};
    issued_line <= use_line;
    issued_addr <= use_addr[5:0];
    issued_size <= size[use_burst];
    issued_error <= use_error ? resp[use_burst] : RESP_OKAY;
    issued_id <= id[use_burst];
    issued_last <= last_beat;
    landing_info <= {issued_id, beat_resp, issued_last};
  end

  // the response of a beat is worked out in the cycle after its issue, from the words of its row
  // that had an uncorrectable error and the lanes that the beat carries
  assign lanes = beat_lanes(issued_addr[3:0], issued_size);
  assign touched = {|lanes[15:8], |lanes[7:0]};
  assign beat_resp = (issued_error != RESP_OKAY) ? issued_error :
                     ((|(touched & word_error[issued_line][issued_addr[5:4]])) ? RESP_SLVERR : RESP_OKAY);

  assign land = flight[1];
  assign land_data = flight_zero[1] ? 128'd0 : (flight_bypass[1] ? wb_rd_data : rb_rd_data);

  // R queue, entry 0 drives the port
  assign r_pop = axi_rvalid & axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count <= '0;
      axi_rvalid <= 1'b0;
    end else begin
      r_count <= r_count + 3'(land) - 3'(r_pop);
      axi_rvalid <= (r_count + 3'(land) - 3'(r_pop)) != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_pop) begin
      for (int index = 0; index < 3; index++) begin
        r_queue[index] <= r_queue[index + 1];
      end
    end
    if (land) begin
      r_queue[r_count - 3'(r_pop)] <= {land_data, landing_info[ID_W+2:3]};
    end
  end

  // response and last are reset so that the port is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_flags <= '0;
    end else begin
      if (r_pop) begin
        for (int index = 0; index < 3; index++) begin
          r_flags[index] <= r_flags[index + 1];
        end
      end
      if (land) begin
        r_flags[2'(r_count - 3'(r_pop))] <= landing_info[2:0];
      end
    end
  end

  assign axi_rdata = r_queue[0][R_W-4 -: 128];
  assign axi_rid = r_queue[0][ID_W-1:0];
  assign axi_rresp = r_flags[0][2:1];
  assign axi_rlast = r_flags[0][0];

  // the line count of a burst matches its visits, and the free count the line records
  burst_lines_short: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_alloc & (lines_left[line_burst] == 7'd0)));
  burst_lines_over: assert property (@(posedge clk) disable iff (!rst_n)
    !(finished & (lines_left[finished_burst] != 7'd0)));
  free_lines_count: assert property (@(posedge clk) disable iff (!rst_n)
    free_lines == 7'($countones(~line_valid)) + 7'(line_taken) - 7'(line_freed));

endmodule
