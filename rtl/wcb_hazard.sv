module wcb_hazard
  import wcb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // new-request check of W1, including a close attempted in the same cycle
  input  logic [LINE_AW-1:0]                query_line,
  output logic                              query_match,
  input  logic                              attempt_valid,
  input  logic [LINE_AW-1:0]                attempt_line,

  // insertion when an entry is closed
  output logic                              insert_ready,
  input  logic                              insert_valid,
  input  logic [LINE_AW-1:0]                insert_line,
  input  logic [WB_IDX_W-1:0]               insert_entry,
  input  logic [EC_IDX_W-1:0]               insert_slot,
  input  logic                              insert_full,
  input  logic                              insert_check_ready,

  // progress
  input  logic                              fill_done,
  input  logic [EC_IDX_W-1:0]               fill_done_slot,
  input  logic                              rmw_issue,
  input  logic [HZ_IDX_W-1:0]               rmw_issue_index,
  input  logic                              rmw_done,
  input  logic [HZ_IDX_W-1:0]               rmw_done_index,
  input  logic [7:0]                        rmw_poison,
  input  logic                              send_issue,
  input  logic [HZ_IDX_W-1:0]               send_issue_index,
  input  logic                              line_sent,
  input  logic [HZ_IDX_W-1:0]               line_sent_index,
  input  logic                              check_stored,
  input  logic [HZ_IDX_W-1:0]               check_stored_index,
  input  logic                              release_valid,
  input  logic [HZ_IDX_W-1:0]               release_index,

  // table contents
  output logic [HZ_ENTRIES-1:0]             need_fill,
  output logic [HZ_ENTRIES-1:0]             rmw_ready,
  output logic [HZ_ENTRIES-1:0]             rmw_wait,
  output logic [HZ_ENTRIES-1:0]             send_ready,
  output logic [HZ_ENTRIES-1:0]             done,
  output logic [HZ_ENTRIES-1:0][LINE_AW-1:0]  line,
  output logic [HZ_ENTRIES-1:0][WB_IDX_W-1:0] entry,
  output logic [HZ_ENTRIES-1:0][EC_IDX_W-1:0] slot,
  output logic [HZ_ENTRIES-1:0][7:0]        poison
);

  localparam logic [2:0] NEED_FILL  = 3'd0;
  localparam logic [2:0] RMW_READY  = 3'd1;
  localparam logic [2:0] RMW_WAIT   = 3'd2;
  localparam logic [2:0] SEND_READY = 3'd3;
  localparam logic [2:0] SENDING    = 3'd4;
  localparam logic [2:0] SENT       = 3'd5;

  logic [HZ_ENTRIES-1:0]      valid;
  logic [HZ_ENTRIES-1:0][2:0] state;
  logic [HZ_ENTRIES-1:0]      check_done;
  logic [HZ_ENTRIES-1:0]      line_match;
  logic [HZ_IDX_W-1:0]        free_index;
  logic [HZ_IDX_W-1:0]        insert_pointer;

  always_comb begin
    for (int index = 0; index < HZ_ENTRIES; index++) begin
      line_match[index] = valid[index] & (line[index] == query_line);
      need_fill[index] = valid[index] & (state[index] == NEED_FILL);
      rmw_ready[index] = valid[index] & (state[index] == RMW_READY);
      rmw_wait[index] = valid[index] & (state[index] == RMW_WAIT);
      send_ready[index] = valid[index] & (state[index] == SEND_READY);
      done[index] = valid[index] & (state[index] == SENT) & check_done[index];
    end
  end

  assign query_match = (|line_match) | (attempt_valid & (attempt_line == query_line));

  // entries are taken in turn, so line writes sent in turn leave in the order of closing
  always_comb begin
    logic [HZ_ENTRIES-1:0] rotated;
    logic [HZ_IDX_W-1:0]   offset;
    for (int index = 0; index < HZ_ENTRIES; index++) begin
      rotated[index] = ~valid[HZ_IDX_W'(index) + insert_pointer];
    end
    offset = '0;
    for (int index = HZ_ENTRIES - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = HZ_IDX_W'(index);
      end
    end
    free_index = insert_pointer + offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_pointer <= '0;
    end else if (insert_valid) begin
      insert_pointer <= free_index + HZ_IDX_W'(1);
    end
  end

  assign insert_ready = ~(&valid);

  for (genvar index = 0; index < HZ_ENTRIES; index++) begin : g_entry
    logic insert_here;
    assign insert_here = insert_valid & (free_index == HZ_IDX_W'(index));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[index] <= 1'b0;
        state[index] <= NEED_FILL;
        check_done[index] <= 1'b0;
        poison[index] <= '0;
      end else if (insert_here) begin
        valid[index] <= 1'b1;
        check_done[index] <= 1'b0;
        poison[index] <= '0;
        if (insert_full) begin
          state[index] <= SEND_READY;
        end else if (insert_check_ready) begin
          state[index] <= RMW_READY;
        end else begin
          state[index] <= NEED_FILL;
        end
      end else begin
        if (fill_done & (fill_done_slot == slot[index]) & (state[index] == NEED_FILL)) begin
          state[index] <= RMW_READY;
        end
        if (rmw_issue & (rmw_issue_index == HZ_IDX_W'(index))) begin
          state[index] <= RMW_WAIT;
        end
        if (rmw_done & (rmw_done_index == HZ_IDX_W'(index))) begin
          state[index] <= SEND_READY;
          poison[index] <= rmw_poison;
        end
        if (send_issue & (send_issue_index == HZ_IDX_W'(index))) begin
          state[index] <= SENDING;
        end
        if (line_sent & (line_sent_index == HZ_IDX_W'(index))) begin
          state[index] <= SENT;
        end
        if (check_stored & (check_stored_index == HZ_IDX_W'(index))) begin
          check_done[index] <= 1'b1;
        end
        if (release_valid & (release_index == HZ_IDX_W'(index))) begin
          valid[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert_here) begin
        line[index] <= insert_line;
        entry[index] <= insert_entry;
        slot[index] <= insert_slot;
      end
    end
  end

endmodule
