module wcb_csr
  import wcb_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        core_in_reset,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  output logic        cfg_ecc_check,
  output logic [5:0]  cfg_low_water,
  output logic [15:0] cfg_idle_timeout,
  output logic        flush_req_toggle,
  input  logic        flush_ack_toggle,

  input  logic        err_req_toggle,
  output logic        err_ack_toggle,
  input  logic [15:0] err_ce_count,
  input  logic [15:0] err_ue_count,
  input  logic [15:0] err_poison_count,
  input  logic [15:0] err_stray_count,
  input  logic        err_log_valid,
  input  logic [22:0] err_log_line,
  input  logic [2:0]  err_log_word,
  input  logic [7:0]  err_log_syndrome,
  input  logic [1:0]  err_log_kind,
  input  logic [6:0]  err_log_tag
);

  // register word offsets
  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CTRL       = 10'h001;
  localparam logic [9:0] REG_STATUS     = 10'h002;
  localparam logic [9:0] REG_EVICT      = 10'h003;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h004;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] REG_CE_COUNT   = 10'h006;
  localparam logic [9:0] REG_UE_COUNT   = 10'h007;
  localparam logic [9:0] REG_POISON     = 10'h008;
  localparam logic [9:0] REG_STRAY      = 10'h009;
  localparam logic [9:0] REG_ERR_ADDR   = 10'h00A;
  localparam logic [9:0] REG_ERR_INFO   = 10'h00B;
  localparam logic [9:0] REG_ERR_CLEAR  = 10'h00C;

  // write channel
  logic        aw_full;
  logic [9:0]  aw_index;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        b_full;
  logic        aw_accept;
  logic        w_accept;
  logic        b_done;
  logic        commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_full_next;

  // read channel
  logic        ar_full;
  logic [9:0]  ar_index;
  logic        r_full;
  logic        ar_accept;
  logic        r_done;
  logic        read_issue;
  logic        ar_full_next;
  logic        r_full_next;
  logic [31:0] read_data;
  logic        read_mapped;

  // register writes
  logic        write_ctrl;
  logic        write_evict;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        flush_busy;
  logic        flush_start;
  logic        err_clear;

  // error collection
  logic        collect;
  logic        collect_valid;
  logic [15:0] collected_ce;
  logic [15:0] collected_ue;
  logic [15:0] collected_poison;
  logic [15:0] collected_stray;
  logic        collected_log_valid;
  logic [22:0] collected_line;
  logic [2:0]  collected_word;
  logic [7:0]  collected_syndrome;
  logic [1:0]  collected_kind;
  logic [6:0]  collected_tag;

  // counters, log, interrupt
  logic [15:0] ce_count;
  logic [15:0] ue_count;
  logic [15:0] poison_count;
  logic [15:0] stray_count;
  logic [3:0]  count_rise;
  logic        log_valid;
  logic [22:0] log_line;
  logic [2:0]  log_word;
  logic [7:0]  log_syndrome;
  logic [1:0]  log_kind;
  logic [6:0]  log_tag;
  logic        take_log;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  function automatic logic [15:0] add_saturating(input logic [15:0] count, input logic [15:0] addend);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, addend};
    return sum[15:0] | {16{sum[16]}};
  endfunction

  // handshakes
  assign aw_accept = cfg_awvalid & cfg_awready;
  assign w_accept = cfg_wvalid & cfg_wready;
  assign b_done = cfg_bvalid & cfg_bready;
  assign commit = aw_full & w_full & ~b_full;
  assign ar_accept = cfg_arvalid & cfg_arready;
  assign r_done = cfg_rvalid & cfg_rready;
  assign read_issue = ar_full & ~r_full;

  always_comb begin
    aw_full_next = aw_full;
    w_full_next = w_full;
    b_full_next = b_full;
    ar_full_next = ar_full;
    r_full_next = r_full;
    if (!rst_sync_n) begin
      aw_full_next = 1'b0;
      w_full_next = 1'b0;
      b_full_next = 1'b0;
      ar_full_next = 1'b0;
      r_full_next = 1'b0;
    end else begin
      if (commit) begin
        aw_full_next = 1'b0;
        w_full_next = 1'b0;
        b_full_next = 1'b1;
      end else begin
        if (aw_accept) begin
          aw_full_next = 1'b1;
        end
        if (w_accept) begin
          w_full_next = 1'b1;
        end
        if (b_done) begin
          b_full_next = 1'b0;
        end
      end
      if (read_issue) begin
        ar_full_next = 1'b0;
        r_full_next = 1'b1;
      end else begin
        if (ar_accept) begin
          ar_full_next = 1'b1;
        end
        if (r_done) begin
          r_full_next = 1'b0;
        end
      end
    end
  end

  // the port flags copy the channel state but clear as soon as the reset is asserted.
  // every other flop here takes the reset synchronously, because an asynchronous clear
  // in their fan-in could upset the flops that the core domain samples.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      cfg_awready <= ~aw_full_next;
      cfg_wready <= ~w_full_next;
      cfg_bvalid <= b_full_next;
      cfg_arready <= ~ar_full_next;
      cfg_rvalid <= r_full_next;
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk_cfg) begin
    aw_full <= aw_full_next;
    w_full <= w_full_next;
    b_full <= b_full_next;
    ar_full <= ar_full_next;
    r_full <= r_full_next;
  end

  // request capture
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      aw_index <= '0;
      w_data <= '0;
      w_strb <= '0;
      ar_index <= '0;
    end else begin
      if (aw_accept) begin
        aw_index <= cfg_awaddr[11:2];
      end
      if (w_accept) begin
        w_data <= cfg_wdata;
        w_strb <= cfg_wstrb;
      end
      if (ar_accept) begin
        ar_index <= cfg_araddr[11:2];
      end
    end
  end

  // write decode
  assign write_ctrl = commit & (aw_index == REG_CTRL);
  assign write_evict = commit & (aw_index == REG_EVICT);
  assign write_irq_status = commit & (aw_index == REG_IRQ_STATUS) & w_strb[0];
  assign write_irq_enable = commit & (aw_index == REG_IRQ_ENABLE) & w_strb[0];
  assign err_clear = commit & (aw_index == REG_ERR_CLEAR) & w_strb[0] & w_data[0];
  assign flush_busy = flush_req_toggle ^ flush_ack_toggle;
  assign flush_start = write_ctrl & w_strb[1] & w_data[8] & ~flush_busy;

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      cfg_bresp <= RESP_OKAY;
    end else if (commit) begin
      cfg_bresp <= (aw_index > REG_ERR_CLEAR) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // configuration read by the core
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      cfg_ecc_check <= 1'b1;
      cfg_low_water <= 6'd8;
      cfg_idle_timeout <= 16'd64;
    end else begin
      if (write_ctrl && w_strb[0]) begin
        cfg_ecc_check <= w_data[0];
      end
      if (write_evict && w_strb[0]) begin
        cfg_low_water <= w_data[5:0];
      end
      if (write_evict && w_strb[2]) begin
        cfg_idle_timeout[7:0] <= w_data[23:16];
      end
      if (write_evict && w_strb[3]) begin
        cfg_idle_timeout[15:8] <= w_data[31:24];
      end
    end
  end

  // a flush write while one is running joins it, since the running flush
  // empties the buffer of everything written before it completes
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n || core_in_reset) begin
      flush_req_toggle <= 1'b0;
    end else if (flush_start) begin
      flush_req_toggle <= ~flush_req_toggle;
    end
  end

  // error collection, one cycle to capture and one to add
  assign collect = (err_req_toggle ^ err_ack_toggle) & ~core_in_reset;

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n || core_in_reset) begin
      err_ack_toggle <= 1'b0;
    end else if (collect) begin
      err_ack_toggle <= ~err_ack_toggle;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= collect;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      collected_ce <= '0;
      collected_ue <= '0;
      collected_poison <= '0;
      collected_stray <= '0;
      collected_log_valid <= 1'b0;
      collected_line <= '0;
      collected_word <= '0;
      collected_syndrome <= '0;
      collected_kind <= '0;
      collected_tag <= '0;
    end else if (collect) begin
      collected_ce <= err_ce_count;
      collected_ue <= err_ue_count;
      collected_poison <= err_poison_count;
      collected_stray <= err_stray_count;
      collected_log_valid <= err_log_valid;
      collected_line <= err_log_line;
      collected_word <= err_log_word;
      collected_syndrome <= err_log_syndrome;
      collected_kind <= err_log_kind;
      collected_tag <= err_log_tag;
    end
  end

  // counters, a clear keeps what is collected in the same cycle
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      ce_count <= '0;
      ue_count <= '0;
      poison_count <= '0;
      stray_count <= '0;
    end else if (collect_valid) begin
      ce_count <= add_saturating(err_clear ? 16'd0 : ce_count, collected_ce);
      ue_count <= add_saturating(err_clear ? 16'd0 : ue_count, collected_ue);
      poison_count <= add_saturating(err_clear ? 16'd0 : poison_count, collected_poison);
      stray_count <= add_saturating(err_clear ? 16'd0 : stray_count, collected_stray);
    end else if (err_clear) begin
      ce_count <= '0;
      ue_count <= '0;
      poison_count <= '0;
      stray_count <= '0;
    end
  end

  assign count_rise[0] = collect_valid & (|collected_ce) & (err_clear | ~&ce_count);
  assign count_rise[1] = collect_valid & (|collected_ue) & (err_clear | ~&ue_count);
  assign count_rise[2] = collect_valid & (|collected_poison) & (err_clear | ~&poison_count);
  assign count_rise[3] = collect_valid & (|collected_stray) & (err_clear | ~&stray_count);

  // first error log
  assign take_log = collect_valid & collected_log_valid & (err_clear | ~log_valid);

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      log_valid <= 1'b0;
      log_line <= '0;
      log_word <= '0;
      log_syndrome <= '0;
      log_kind <= '0;
      log_tag <= '0;
    end else if (take_log) begin
      log_valid <= 1'b1;
      log_line <= collected_line;
      log_word <= collected_word;
      log_syndrome <= collected_syndrome;
      log_kind <= collected_kind;
      log_tag <= collected_tag;
    end else if (err_clear) begin
      log_valid <= 1'b0;
      log_line <= '0;
      log_word <= '0;
      log_syndrome <= '0;
      log_kind <= '0;
      log_tag <= '0;
    end
  end

  // interrupt status, a rise beats a clear in the same cycle
  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~w_data[3:0]) | count_rise;
      end else begin
        irq_status <= irq_status | count_rise;
      end
      if (write_irq_enable) begin
        irq_enable <= w_data[3:0];
      end
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (ar_index)
      REG_ID:         read_data = BLOCK_ID;
      REG_CTRL:       read_data = {31'd0, cfg_ecc_check};
      REG_STATUS:     read_data = {31'd0, flush_busy};
      REG_EVICT:      read_data = {cfg_idle_timeout, 10'd0, cfg_low_water};
      REG_IRQ_STATUS: read_data = {28'd0, irq_status};
      REG_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      REG_CE_COUNT:   read_data = {16'd0, ce_count};
      REG_UE_COUNT:   read_data = {16'd0, ue_count};
      REG_POISON:     read_data = {16'd0, poison_count};
      REG_STRAY:      read_data = {16'd0, stray_count};
      REG_ERR_ADDR:   read_data = {log_valid, 5'd0, log_word, log_line};
      REG_ERR_INFO:   read_data = {13'd0, log_tag, 2'd0, log_kind, log_syndrome};
      REG_ERR_CLEAR:  read_data = '0;
      default:        read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_sync_n) begin
      cfg_rdata <= '0;
      cfg_rresp <= RESP_OKAY;
    end else if (read_issue) begin
      cfg_rdata <= read_data;
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
