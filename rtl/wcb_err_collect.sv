module wcb_err_collect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        cfg_in_reset,

  input  logic [1:0]  ce_events,
  input  logic [1:0]  ue_events,
  input  logic [1:0]  poison_events,
  input  logic        stray_event,
  input  logic        log_valid,
  input  logic [22:0] log_line,
  input  logic [2:0]  log_word,
  input  logic [7:0]  log_syndrome,
  input  logic [1:0]  log_kind,
  input  logic [6:0]  log_tag,

  output logic        err_req_toggle,
  input  logic        err_ack_toggle,
  output logic [15:0] err_ce_count,
  output logic [15:0] err_ue_count,
  output logic [15:0] err_poison_count,
  output logic [15:0] err_stray_count,
  output logic        err_log_valid,
  output logic [22:0] err_log_line,
  output logic [2:0]  err_log_word,
  output logic [7:0]  err_log_syndrome,
  output logic [1:0]  err_log_kind,
  output logic [6:0]  err_log_tag
);

  logic [15:0] ce_pending;
  logic [15:0] ue_pending;
  logic [15:0] poison_pending;
  logic [15:0] stray_pending;
  logic        log_pending;
  logic [22:0] line_pending;
  logic [2:0]  word_pending;
  logic [7:0]  syndrome_pending;
  logic [1:0]  kind_pending;
  logic [6:0]  tag_pending;
  logic        anything_pending;
  logic        offer;
  logic        take_log;

  function automatic logic [15:0] add_saturating(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, events};
    return sum[15:0] | {16{sum[16]}};
  endfunction

  // new offer once the last one is acknowledged
  assign anything_pending = (|ce_pending) | (|ue_pending) | (|poison_pending) | (|stray_pending) | log_pending;
  assign offer = rst_sync_n & ~cfg_in_reset & (err_req_toggle == err_ack_toggle) & anything_pending;

  // pending counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_pending <= '0;
      ue_pending <= '0;
      poison_pending <= '0;
      stray_pending <= '0;
    end else if (offer) begin
      ce_pending <= {14'd0, ce_events};
      ue_pending <= {14'd0, ue_events};
      poison_pending <= {14'd0, poison_events};
      stray_pending <= {15'd0, stray_event};
    end else begin
      ce_pending <= add_saturating(ce_pending, ce_events);
      ue_pending <= add_saturating(ue_pending, ue_events);
      poison_pending <= add_saturating(poison_pending, poison_events);
      stray_pending <= add_saturating(stray_pending, {1'b0, stray_event});
    end
  end

  // first pending log
  assign take_log = log_valid & (offer | ~log_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_pending <= 1'b0;
      line_pending <= '0;
      word_pending <= '0;
      syndrome_pending <= '0;
      kind_pending <= '0;
      tag_pending <= '0;
    end else begin
      if (offer) begin
        log_pending <= log_valid;
      end else if (log_valid) begin
        log_pending <= 1'b1;
      end
      if (take_log) begin
        line_pending <= log_line;
        word_pending <= log_word;
        syndrome_pending <= log_syndrome;
        kind_pending <= log_kind;
        tag_pending <= log_tag;
      end
    end
  end

  // offer to the configuration domain, held until acknowledged.
  // these flops take the reset synchronously because that domain samples them.
  // an offer in flight is withdrawn while that domain is in reset, and its counts are lost.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      err_req_toggle <= 1'b0;
      err_ce_count <= '0;
      err_ue_count <= '0;
      err_poison_count <= '0;
      err_stray_count <= '0;
      err_log_valid <= 1'b0;
      err_log_line <= '0;
      err_log_word <= '0;
      err_log_syndrome <= '0;
      err_log_kind <= '0;
      err_log_tag <= '0;
    end else if (cfg_in_reset) begin
      err_req_toggle <= 1'b0;
    end else if (offer) begin
      err_req_toggle <= ~err_req_toggle;
      err_ce_count <= ce_pending;
      err_ue_count <= ue_pending;
      err_poison_count <= poison_pending;
      err_stray_count <= stray_pending;
      err_log_valid <= log_pending;
      err_log_line <= line_pending;
      err_log_word <= word_pending;
      err_log_syndrome <= syndrome_pending;
      err_log_kind <= kind_pending;
      err_log_tag <= tag_pending;
    end
  end

endmodule
