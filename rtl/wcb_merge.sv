module wcb_merge
  import wcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [LINE_AW-1:0]        beat_line,
  input  logic [1:0]                beat_index,
  input  logic [127:0]              beat_data,
  input  logic [15:0]               beat_mask,
  input  logic                      beat_last,
  output logic                      burst_merged,

  // W1 checks
  output logic [LINE_AW-1:0]        w1_line,
  input  logic                      w1_hazard,
  input  logic                      fill_stall,
  input  logic                      alloc_available,
  input  logic                      r1_visit,
  input  logic [LINE_AW-1:0]        r1_line,
  input  logic [1:0]                r1_row,

  // W2 tag lookup
  output logic                      w2_lookup,
  output logic [3:0][LINE_AW-1:0]   w2_line,
  output logic [1:0]                w2_beat,
  input  logic                      w2_hit,
  input  logic [WB_IDX_W-1:0]       w2_entry,
  input  logic                      w2_beat_written,

  // W4 result
  output logic                      w4_full,
  output logic [WB_IDX_W-1:0]       w4_entry,
  output logic [1:0]                w4_beat,

  // lines in flight, for the eviction check
  output logic [2:0]                flight_valid,
  output logic [2:0][LINE_AW-1:0]   flight_line,

  // data write at W3
  output logic                      data_wr_en,
  output logic [ROW_W-1:0]          data_wr_row,
  output logic [15:0]               data_wr_mask,
  output logic [127:0]              data_wr_data,

  // byte-enable read at W2 and write at W4
  output logic                      be_rd_en,
  output logic [ROW_W-1:0]          be_rd_row,
  input  logic [15:0]               be_rd_data,
  output logic                      be_wr_en,
  output logic [ROW_W-1:0]          be_wr_row,
  output logic [15:0]               be_wr_data
);

  // W1
  logic                  w1_valid;
  logic [1:0]            w1_beat;
  logic [127:0]          w1_data;
  logic [15:0]           w1_mask;
  logic                  w1_last;
  logic                  w1_write;
  logic                  read_claim;
  logic                  w1_go;

  // W2
  logic                  w2_valid;
  logic [127:0]          w2_data;
  logic [15:0]           w2_mask;
  logic                  w2_last;
  logic                  w2_write;
  logic                  w2_same_as_w4;

  // W3
  logic                  w3_valid;
  logic [WB_IDX_W-1:0]   w3_entry;
  logic [1:0]            w3_beat;
  logic [LINE_AW-1:0]    w3_line;
  logic [127:0]          w3_data;
  logic [15:0]           w3_mask;
  logic                  w3_written;
  logic                  w3_from_older;

  // W4
  logic                  w4_valid;
  logic [LINE_AW-1:0]    w4_line;
  logic [15:0]           w4_mask;
  logic                  w4_written;
  logic                  w4_from_last;
  logic                  w4_from_older;
  logic [15:0]           old_enables;
  logic [15:0]           merged;
  logic [15:0]           last_merged;
  logic [15:0]           older_merged;

  // W1: a write waits while its line is under eviction, while a merging read
  // return owns the buffer ports, or while no free entry is lined up
  assign w1_write = |w1_mask;
  assign w1_go = w1_valid & (~w1_write | (~w1_hazard & ~fill_stall & ~read_claim & alloc_available));
  assign beat_ready = ~w1_valid | w1_go;

  // a write to the beat that a read is handing from R1 to R2 also waits one cycle. otherwise it
  // would reach W3 in the cycle that a full hit copies that row, and the copy would yield to it
  assign read_claim = r1_visit & (r1_line == w1_line) & (r1_row == w1_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (beat_ready) begin
      w1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready & beat_valid) begin
      w1_line <= beat_line;
      w1_beat <= beat_index;
      w1_data <= beat_data;
      w1_mask <= beat_mask;
      w1_last <= beat_last;
    end
  end

  // W2: lookup with allocate or update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_go;
    end
  end

  // the line register is copied four ways to split its fanout over the tag comparators
  always_ff @(posedge clk) begin
    if (w1_go) begin
      for (int copy = 0; copy < 4; copy++) begin
        w2_line[copy] <= w1_line;
      end
      w2_beat <= w1_beat;
      w2_data <= w1_data;
      w2_mask <= w1_mask;
      w2_last <= w1_last;
      w2_write <= w1_write;
    end
  end

  assign w2_lookup = w2_valid & w2_write;
  assign burst_merged = w2_valid & w2_last;

  // old enables: the row two beats ahead is being written now, so its merge is forwarded instead
  assign w2_same_as_w4 = w4_valid & (w4_line == w2_line[0]) & (w4_beat == w2_beat);
  assign be_rd_en = w2_lookup & ~(&w2_mask) & ~w2_same_as_w4;
  assign be_rd_row = {w2_entry, w2_beat};

  // W3: data write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else begin
      w3_valid <= w2_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_lookup) begin
      w3_entry <= w2_entry;
      w3_beat <= w2_beat;
      w3_line <= w2_line[1];
      w3_data <= w2_data;
      w3_mask <= w2_mask;
      w3_written <= w2_hit & w2_beat_written;
      w3_from_older <= w2_same_as_w4;
    end
  end

  assign data_wr_en = w3_valid;
  assign data_wr_row = {w3_entry, w3_beat};
  assign data_wr_mask = w3_mask;
  assign data_wr_data = w3_data;

  // W4: byte-enable merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= w3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w3_valid) begin
      w4_entry <= w3_entry;
      w4_beat <= w3_beat;
      w4_line <= w3_line;
      w4_mask <= w3_mask;
      w4_written <= w3_written;
      w4_from_last <= w4_valid & (w4_line == w3_line) & (w4_beat == w3_beat);
      w4_from_older <= w3_from_older;
    end
  end

  always_comb begin
    if (w4_from_last) begin
      old_enables = last_merged;
    end else if (w4_from_older) begin
      old_enables = older_merged;
    end else if (w4_written) begin
      old_enables = be_rd_data;
    end else begin
      old_enables = 16'd0;
    end
  end

  assign merged = w4_mask | old_enables;

  // forwarding registers shift every cycle, so each holds the merge of a fixed earlier cycle
  always_ff @(posedge clk) begin
    last_merged <= merged;
    older_merged <= last_merged;
  end

  assign be_wr_en = w4_valid;
  assign be_wr_row = {w4_entry, w4_beat};
  assign be_wr_data = merged;
  assign w4_full = w4_valid & (&merged);

  assign flight_valid = {w4_valid, w3_valid, w2_lookup};
  assign flight_line = {w4_line, w3_line, w2_line[2]};

endmodule
