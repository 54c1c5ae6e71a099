module wcb_tag_cam
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // W2 lookup with allocate or update
  input  logic                      w2_lookup,
  input  logic [3:0][LINE_AW-1:0]   w2_line,
  input  logic [1:0]                w2_beat,
  output logic                      w2_hit,
  output logic [WB_IDX_W-1:0]       w2_entry,
  output logic                      w2_beat_written,
  output logic                      alloc_available,

  // W4 beat-full update
  input  logic                      w4_full,
  input  logic [WB_IDX_W-1:0]       w4_entry,
  input  logic [1:0]                w4_beat,

  // R2 lookup, open and closed entries
  input  logic [3:0][LINE_AW-1:0]   r2_line,
  output logic                      r2_match,
  output logic [WB_IDX_W-1:0]       r2_entry,
  output logic                      r2_closed,
  output logic                      r2_drained,
  output logic [3:0]                r2_beat_full,
  output logic [3:0]                r2_beat_written,

  // beats written in an entry that a returning read merges with
  input  logic [WB_IDX_W-1:0]       merge_entry,
  output logic [3:0]                merge_written,

  // eviction
  input  logic                      idle_tick,
  output logic [WB_LINES-1:0]       open_entries,
  output logic [WB_LINES-1:0]       full_entries,
  output logic [WB_LINES-1:0]       idle_entries,
  output logic [WB_LINES-1:0]       resting_entries,
  output logic [WB_LINES-1:0]       quiet_entries,
  output logic [WB_IDX_W:0]         free_count,
  input  logic [WB_IDX_W-1:0]       candidate,
  output logic [LINE_AW-1:0]        candidate_line,
  output logic                      candidate_full,
  input  logic                      close_valid,
  input  logic [WB_IDX_W-1:0]       close_entry,
  input  logic                      drain_valid,
  input  logic [WB_IDX_W-1:0]       drain_entry,
  input  logic                      release_valid,
  input  logic [WB_IDX_W-1:0]       release_entry
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] OPEN   = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  logic [WB_LINES-1:0][1:0]          state;
  logic [WB_LINES-1:0][LINE_AW-1:0]  line;
  logic [WB_LINES-1:0][3:0]          written;
  logic [WB_LINES-1:0][3:0]          full;
  logic [WB_LINES-1:0][1:0]          idle;
  logic [WB_LINES-1:0]               drained;
  logic [WB_LINES-1:0]               entry_clk;
  logic [WB_LINES-1:0]               entry_enable;

  logic [WB_LINES-1:0]               free_entries;
  logic [WB_LINES-1:0]               closed_entries;
  logic [WB_LINES-1:0]               w2_match;
  logic [WB_LINES-1:0]               r2_hits;
  logic [WB_LINES-1:0]               next_free;
  logic [WB_IDX_W-1:0]               next_choice;
  logic                              choice_valid;
  logic [WB_IDX_W-1:0]               choice;
  logic                              allocate;

  function automatic logic [WB_IDX_W-1:0] encode(input logic [WB_LINES-1:0] onehot);
    logic [WB_IDX_W-1:0] index;
    index = '0;
    for (int entry = 0; entry < WB_LINES; entry++) begin
      if (onehot[entry]) begin
        index = index | WB_IDX_W'(entry);
      end
    end
    return index;
  endfunction

  // comparators, each copy of the request line feeding a quarter of the entries
  always_comb begin
    for (int entry = 0; entry < WB_LINES; entry++) begin
      free_entries[entry] = (state[entry] == FREE);
      open_entries[entry] = (state[entry] == OPEN);
      closed_entries[entry] = (state[entry] == CLOSED);
      full_entries[entry] = open_entries[entry] & (&full[entry]);
      idle_entries[entry] = open_entries[entry] & (idle[entry] == 2'd3);
      resting_entries[entry] = open_entries[entry] & idle[entry][1];
      quiet_entries[entry] = open_entries[entry] & (|idle[entry]);
      w2_match[entry] = open_entries[entry] & (line[entry] == w2_line[entry * 4 / WB_LINES]);
      r2_hits[entry] = ~free_entries[entry] & (line[entry] == r2_line[entry * 4 / WB_LINES]);
    end
  end

  assign w2_hit = |w2_match;
  assign allocate = w2_lookup & ~w2_hit;
  assign w2_entry = w2_hit ? encode(w2_match) : choice;

  always_comb begin
    w2_beat_written = 1'b0;
    r2_closed = 1'b0;
    r2_drained = 1'b0;
    r2_beat_full = '0;
    r2_beat_written = '0;
    for (int entry = 0; entry < WB_LINES; entry++) begin
      w2_beat_written = w2_beat_written | (w2_match[entry] & written[entry][w2_beat]);
      r2_closed = r2_closed | (r2_hits[entry] & closed_entries[entry]);
      r2_drained = r2_drained | (r2_hits[entry] & drained[entry]);
      r2_beat_full = r2_beat_full | ({4{r2_hits[entry]}} & full[entry]);
      r2_beat_written = r2_beat_written | ({4{r2_hits[entry]}} & written[entry]);
    end
  end

  assign r2_match = |r2_hits;
  assign r2_entry = encode(r2_hits);

  // the next free entry is picked with the current choice masked out, so two allocations
  // in a row never take one entry. the search starts after the current choice, which lets a
  // stream fill entries in turn and meet the eviction pointer in the order it filled them
  assign next_free = free_entries & ~(choice_valid ? (WB_LINES'(1) << choice) : '0);
  assign alloc_available = |next_free;

  always_comb begin
    logic [WB_LINES-1:0] above;
    logic [WB_IDX_W-1:0] first_above;
    logic [WB_IDX_W-1:0] first_any;
    for (int entry = 0; entry < WB_LINES; entry++) begin
      above[entry] = next_free[entry] & (WB_IDX_W'(entry) > choice);
    end
    first_above = '0;
    first_any = '0;
    for (int entry = WB_LINES - 1; entry >= 0; entry--) begin
      if (above[entry]) begin
        first_above = WB_IDX_W'(entry);
      end
      if (next_free[entry]) begin
        first_any = WB_IDX_W'(entry);
      end
    end
    next_choice = (|above) ? first_above : first_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice <= '0;
      free_count <= (WB_IDX_W + 1)'(WB_LINES);
    end else begin
      choice_valid <= alloc_available;
      choice <= next_choice;
      free_count <= free_count - (WB_IDX_W + 1)'(allocate) + (WB_IDX_W + 1)'(release_valid);
    end
  end

  assign merge_written = written[merge_entry];

  // eviction candidate
  assign candidate_line = line[candidate];
  assign candidate_full = &full[candidate];

  // entries, each on its own gated clock
  for (genvar entry = 0; entry < WB_LINES; entry++) begin : g_entry
    logic allocate_here;
    logic update_here;
    logic full_here;
    logic close_here;
    logic drain_here;
    logic release_here;
    logic tick_here;

    assign allocate_here = allocate & (choice == WB_IDX_W'(entry));
    assign update_here = w2_lookup & w2_match[entry];
    assign full_here = w4_full & (w4_entry == WB_IDX_W'(entry));
    assign close_here = close_valid & (close_entry == WB_IDX_W'(entry));
    assign drain_here = drain_valid & (drain_entry == WB_IDX_W'(entry));
    assign release_here = release_valid & (release_entry == WB_IDX_W'(entry));
    assign tick_here = idle_tick & open_entries[entry] & (idle[entry] != 2'd3);
    assign entry_enable[entry] = allocate_here | update_here | full_here | close_here | drain_here |
                                 release_here | tick_here;

    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [1:0]         entry_state;
    logic [LINE_AW-1:0] entry_line;
    logic [3:0]         entry_written;
    logic [3:0]         entry_full;
    logic [1:0]         entry_idle;
    logic               entry_drained;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_state <= FREE;
        entry_written <= '0;
        entry_full <= '0;
        entry_idle <= '0;
        entry_drained <= 1'b0;
      end else if (allocate_here) begin
        entry_state <= OPEN;
        entry_written <= 4'(1) << w2_beat;
        entry_full <= '0;
        entry_idle <= '0;
        entry_drained <= 1'b0;
      end else begin
        if (update_here) begin
          entry_written[w2_beat] <= 1'b1;
          entry_idle <= '0;
        end else if (tick_here) begin
          entry_idle <= entry_idle + 2'd1;
        end
        if (full_here) begin
          entry_full[w4_beat] <= 1'b1;
        end
        if (close_here) begin
          entry_state <= CLOSED;
        end
        if (drain_here) begin
          entry_drained <= 1'b1;
        end
        if (release_here) begin
          entry_state <= FREE;
        end
      end
    end

    always_ff @(posedge entry_clk[entry]) begin
      if (allocate_here) begin
        entry_line <= w2_line[entry * 4 / WB_LINES];
      end
    end

    assign state[entry] = entry_state;
    assign line[entry] = entry_line;
    assign written[entry] = entry_written;
    assign full[entry] = entry_full;
    assign idle[entry] = entry_idle;
    assign drained[entry] = entry_drained;
  end

  // a line sits in one entry at most, and a miss always has a free entry lined up
  one_entry_read: assert property (@(posedge clk) $onehot0(r2_hits));
  one_entry_write: assert property (@(posedge clk) $onehot0(w2_match));
  choice_ready: assert property (@(posedge clk) !(allocate & ~choice_valid));

endmodule
