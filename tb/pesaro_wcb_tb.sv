`timescale 1ns/1ps

module pesaro_wcb_tb;
  import wcb_tb_pkg::*;

  // clocks and resets
  logic         clk;
  logic         clk_cfg;
  logic         rst_n;
  logic         rst_cfg_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // fabric AXI4
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // scheduler
  logic         sch_cmd_valid;
  logic         sch_cmd_ready;
  logic         sch_cmd_write;
  logic [22:0]  sch_cmd_addr;
  logic [6:0]   sch_cmd_tag;
  logic         sch_wvalid;
  logic         sch_wready;
  logic [127:0] sch_wdata;
  logic [15:0]  sch_wmask;
  logic         sch_wlast;
  logic         sch_rvalid;
  logic [127:0] sch_rdata;
  logic [6:0]   sch_rtag;
  logic         sch_rlast;

  // AXI4-Lite
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  // outputs as driven
  logic          dut_axi_awready;
  logic          dut_axi_wready;
  logic          dut_axi_bvalid;
  logic [5:0]    dut_axi_bid;
  logic [1:0]    dut_axi_bresp;
  logic          dut_axi_arready;
  logic          dut_axi_rvalid;
  logic [5:0]    dut_axi_rid;
  logic [127:0]  dut_axi_rdata;
  logic [1:0]    dut_axi_rresp;
  logic          dut_axi_rlast;
  logic          dut_sch_cmd_valid;
  logic          dut_sch_cmd_write;
  logic [22:0]   dut_sch_cmd_addr;
  logic [6:0]    dut_sch_cmd_tag;
  logic          dut_sch_wvalid;
  logic [127:0]  dut_sch_wdata;
  logic [15:0]   dut_sch_wmask;
  logic          dut_sch_wlast;
  logic          dut_cfg_awready;
  logic          dut_cfg_wready;
  logic          dut_cfg_bvalid;
  logic [1:0]    dut_cfg_bresp;
  logic          dut_cfg_arready;
  logic          dut_cfg_rvalid;
  logic [31:0]   dut_cfg_rdata;
  logic [1:0]    dut_cfg_rresp;
  logic          dut_cfg_irq;

  pesaro_wcb dut (
    .axi_awready   (dut_axi_awready),
    .axi_wready    (dut_axi_wready),
    .axi_bvalid    (dut_axi_bvalid),
    .axi_bid       (dut_axi_bid),
    .axi_bresp     (dut_axi_bresp),
    .axi_arready   (dut_axi_arready),
    .axi_rvalid    (dut_axi_rvalid),
    .axi_rid       (dut_axi_rid),
    .axi_rdata     (dut_axi_rdata),
    .axi_rresp     (dut_axi_rresp),
    .axi_rlast     (dut_axi_rlast),
    .sch_cmd_valid (dut_sch_cmd_valid),
    .sch_cmd_write (dut_sch_cmd_write),
    .sch_cmd_addr  (dut_sch_cmd_addr),
    .sch_cmd_tag   (dut_sch_cmd_tag),
    .sch_wvalid    (dut_sch_wvalid),
    .sch_wdata     (dut_sch_wdata),
    .sch_wmask     (dut_sch_wmask),
    .sch_wlast     (dut_sch_wlast),
    .cfg_awready   (dut_cfg_awready),
    .cfg_wready    (dut_cfg_wready),
    .cfg_bvalid    (dut_cfg_bvalid),
    .cfg_bresp     (dut_cfg_bresp),
    .cfg_arready   (dut_cfg_arready),
    .cfg_rvalid    (dut_cfg_rvalid),
    .cfg_rdata     (dut_cfg_rdata),
    .cfg_rresp     (dut_cfg_rresp),
    .cfg_irq       (dut_cfg_irq),
    .*
  );

  // inputs change 1 ns after the edge, because the block's clocks pass through its clock gate and mux cells
  localparam realtime INPUT_DELAY = 1.0;

  // Outputs are sampled 1 ns before each rising edge. In a netlist the flops behind them are clocked
  // through buffers and the clock mux, so at the edge itself they may already show the next cycle.
  localparam realtime SAMPLE_LEAD = 1.0;

  task automatic sample_outputs();
    axi_awready = dut_axi_awready;
    axi_wready = dut_axi_wready;
    axi_bvalid = dut_axi_bvalid;
    axi_bid = dut_axi_bid;
    axi_bresp = dut_axi_bresp;
    axi_arready = dut_axi_arready;
    axi_rvalid = dut_axi_rvalid;
    axi_rid = dut_axi_rid;
    axi_rdata = dut_axi_rdata;
    axi_rresp = dut_axi_rresp;
    axi_rlast = dut_axi_rlast;
    sch_cmd_valid = dut_sch_cmd_valid;
    sch_cmd_write = dut_sch_cmd_write;
    sch_cmd_addr = dut_sch_cmd_addr;
    sch_cmd_tag = dut_sch_cmd_tag;
    sch_wvalid = dut_sch_wvalid;
    sch_wdata = dut_sch_wdata;
    sch_wmask = dut_sch_wmask;
    sch_wlast = dut_sch_wlast;
    cfg_awready = dut_cfg_awready;
    cfg_wready = dut_cfg_wready;
    cfg_bvalid = dut_cfg_bvalid;
    cfg_bresp = dut_cfg_bresp;
    cfg_arready = dut_cfg_arready;
    cfg_rvalid = dut_cfg_rvalid;
    cfg_rdata = dut_cfg_rdata;
    cfg_rresp = dut_cfg_rresp;
    cfg_irq = dut_cfg_irq;
  endtask

  // run state
  string    test_name;
  int       seed;
  real      period_ns;
  longint   cycle;
  longint   deadline;
  int       mismatches;
  bit       keep_going;
  bit       trace_scheduler;
  bit       finished;
  bit       background_done;
  int       core_resets;
  int       cfg_resets;
  wcb_model model;

  initial begin
    clk = 1'b0;
    clk_cfg = 1'b0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    deadline = 200000;
    mismatches = 0;
    keep_going = 1'b0;
    trace_scheduler = 1'b0;
    finished = 1'b0;
    background_done = 1'b0;
    core_resets = 0;
    cfg_resets = 0;
    model = new();
  end

  // the AXI4-Lite clock is divided from clk in the same statement, so both rise in one time step
  initial begin
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD);
      sample_outputs();
      #(SAMPLE_LEAD);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // mismatch reporting
  string case_label;

  initial case_label = "";

  task automatic fail(string message);
    mismatches++;
    if (case_label != "")
      message = {case_label, ": ", message};
    $display("ERROR cycle %0d: %s", cycle, message);
    if (!keep_going && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  function automatic bit [511:0] random512();
    return {random128(), random128(), random128(), random128()};
  endfunction

  // fabric master, reset with rst_n

  axi_burst aw_q[$];
  axi_burst w_q[$];
  axi_burst b_q[$];
  axi_burst ar_q[$];
  axi_burst rd_open[64][$];
  axi_burst aw_cur;
  axi_burst w_cur;
  axi_burst ar_cur;
  int       w_beat;
  int       reads_open;
  int       reads_pending;
  int       writes_pending;
  bit       r_active;
  bit [5:0] r_active_id;

  int  aw_gap_pct;
  int  w_gap_pct;
  int  ar_gap_pct;
  int  b_ready_pct;
  int  r_ready_pct;
  bit  r_hold;
  bit  ar_after_b;
  longint ar_release;
  longint w_release;
  longint writes_answered;
  longint reads_answered;
  int  max_latency;
  bit  track_latency;
  longint longest_read;
  longint timed_from;

  initial begin
    aw_gap_pct = 0;
    w_gap_pct = 0;
    ar_gap_pct = 0;
    b_ready_pct = 100;
    r_ready_pct = 100;
    r_hold = 1'b0;
    ar_after_b = 1'b0;
    ar_release = 0;
    w_release = 0;
    aw_cur = null;
    w_cur = null;
    ar_cur = null;
    w_beat = 0;
    reads_open = 0;
    reads_pending = 0;
    writes_pending = 0;
    r_active = 1'b0;
    r_active_id = '0;
    writes_answered = 0;
    reads_answered = 0;
    max_latency = 0;
    track_latency = 1'b0;
    longest_read = 0;
    timed_from = 0;
    axi_awvalid = 1'b0;
    axi_awid = '0;
    axi_awaddr = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wlast = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_rready = 1'b0;
  end

  function automatic bit [1:0] expected_bresp(axi_burst b);
    if (b.is_error())
      return b.error_resp();
    if (b.bad_last)
      return SLVERR;
    return OKAY;
  endfunction

  bit b_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= #(INPUT_DELAY) 1'b0;
      axi_wvalid <= #(INPUT_DELAY) 1'b0;
      axi_arvalid <= #(INPUT_DELAY) 1'b0;
      axi_bready <= #(INPUT_DELAY) 1'b0;
      axi_rready <= #(INPUT_DELAY) 1'b0;
    end else begin

      // write address
      if (axi_awvalid && axi_awready) begin
        model.add_write(aw_cur);
        if (trace_scheduler)
          $display("cycle %0d: AW of %s", cycle, aw_cur.describe());
        b_q.push_back(aw_cur);
        aw_cur = null;
      end
      if (aw_cur == null && aw_q.size() > 0 && $urandom_range(99) >= aw_gap_pct && cycle >= w_release)
        aw_cur = aw_q.pop_front();
      if (aw_cur != null) begin
        axi_awid <= #(INPUT_DELAY) aw_cur.id;
        axi_awaddr <= #(INPUT_DELAY) aw_cur.addr;
        axi_awlen <= #(INPUT_DELAY) aw_cur.len;
        axi_awsize <= #(INPUT_DELAY) aw_cur.size;
        axi_awburst <= #(INPUT_DELAY) aw_cur.burst;
      end
      axi_awvalid <= #(INPUT_DELAY) aw_cur != null;

      // write data
      if (axi_wvalid && axi_wready) begin
        if (trace_scheduler)
          $display("cycle %0d: W beat %0d strb %04h data %032h of write %0d", cycle, w_beat, axi_wstrb, axi_wdata, w_cur.seq);
        w_beat++;
        if (w_beat > int'(w_cur.len)) begin
          w_cur = null;
          w_beat = 0;
        end
      end
      if (w_cur == null && w_q.size() > 0 && cycle >= w_release)
        w_cur = w_q.pop_front();
      if (w_cur != null && (axi_wvalid && !axi_wready || $urandom_range(99) >= w_gap_pct)) begin
        axi_wvalid <= #(INPUT_DELAY) 1'b1;
        axi_wdata <= #(INPUT_DELAY) w_cur.data[w_beat];
        axi_wstrb <= #(INPUT_DELAY) w_cur.strb[w_beat];
        if (w_cur.bad_last)
          axi_wlast <= #(INPUT_DELAY) w_cur.len == 0 ? 1'b0 : w_beat == 0;
        else
          axi_wlast <= #(INPUT_DELAY) w_beat == int'(w_cur.len);
      end else begin
        axi_wvalid <= #(INPUT_DELAY) 1'b0;
      end

      // write response
      b_now = axi_bvalid && axi_bready;
      if (axi_bvalid && axi_bready) begin
        if (b_q.size() == 0) begin
          fail($sformatf("B id=%0d with no write outstanding", axi_bid));
        end else begin
          axi_burst b;
          b = b_q.pop_front();
          if (axi_bid != b.id || axi_bresp != expected_bresp(b))
            fail($sformatf("B id=%0d resp=%0d, expected id=%0d resp=%0d for %s", axi_bid, axi_bresp,
                           b.id, expected_bresp(b), b.describe()));
          if (trace_scheduler)
            $display("cycle %0d: B of %s", cycle, b.describe());
          model.write_done(b);
          writes_answered++;
          writes_pending--;
        end
      end
      axi_bready <= #(INPUT_DELAY) $urandom_range(99) < b_ready_pct;

      // read address
      if (axi_arvalid && axi_arready) begin
        model.read_started(ar_cur);
        ar_cur.ar_cycle = cycle;
        if (trace_scheduler)
          $display("cycle %0d: AR of %s after write %0d", cycle, ar_cur.describe(), ar_cur.ar_nb - 1);
        rd_open[ar_cur.id].push_back(ar_cur);
        reads_open++;
        ar_cur = null;
      end
      if (ar_cur == null && ar_q.size() > 0 && $urandom_range(99) >= ar_gap_pct && (!ar_after_b || b_now) &&
          cycle >= ar_release)
        ar_cur = ar_q.pop_front();
      if (ar_cur != null) begin
        axi_arid <= #(INPUT_DELAY) ar_cur.id;
        axi_araddr <= #(INPUT_DELAY) ar_cur.addr;
        axi_arlen <= #(INPUT_DELAY) ar_cur.len;
        axi_arsize <= #(INPUT_DELAY) ar_cur.size;
        axi_arburst <= #(INPUT_DELAY) ar_cur.burst;
      end
      axi_arvalid <= #(INPUT_DELAY) ar_cur != null;

      // read data
      if (axi_rvalid && rd_open[axi_rid].size() > 0) begin
        axi_burst head;
        head = rd_open[axi_rid][0];
        if (head.first_valid_cycle < 0)
          head.first_valid_cycle = cycle;
      end
      if (axi_rvalid && axi_rready)
        check_r_beat();
      axi_rready <= #(INPUT_DELAY) !r_hold && $urandom_range(99) < r_ready_pct;
    end
  end

  task automatic check_r_beat();
    axi_burst b;
    string message;
    if (r_active && axi_rid != r_active_id) begin
      fail($sformatf("R id=%0d interleaved into the burst of id=%0d", axi_rid, r_active_id));
      return;
    end
    if (rd_open[axi_rid].size() == 0) begin
      fail($sformatf("R id=%0d with no read outstanding", axi_rid));
      return;
    end
    b = rd_open[axi_rid][0];
    if (trace_scheduler)
      $display("cycle %0d: R beat %0d resp %0d data %032h of %s", cycle, b.beat, axi_rresp, axi_rdata, b.describe());
    message = model.check_read_beat(b, b.beat, axi_rdata, axi_rresp);
    if (message != "")
      fail($sformatf("R beat %0d of %s (AR at cycle %0d): %s", b.beat, b.describe(), b.ar_cycle, message));
    if (axi_rlast != (b.beat == int'(b.len)))
      fail($sformatf("RLAST=%0d on beat %0d of %s", axi_rlast, b.beat, b.describe()));
    if (b.beat == 0 && track_latency) begin
      int latency;
      latency = int'(b.first_valid_cycle - b.ar_cycle);
      $display("cycle %0d: full hit %s took %0d cycles", cycle, b.describe(), latency);
      if (latency > max_latency)
        max_latency = latency;
    end
    b.beat++;
    r_active = b.beat <= int'(b.len);
    r_active_id = axi_rid;
    if (b.beat > int'(b.len)) begin
      void'(rd_open[axi_rid].pop_front());
      model.read_done(b);
      if (b.sent_cycle >= 0 && cycle - (b.sent_cycle > timed_from ? b.sent_cycle : timed_from) > longest_read)
        longest_read = cycle - (b.sent_cycle > timed_from ? b.sent_cycle : timed_from);
      reads_open--;
      reads_pending--;
      reads_answered++;
    end
  endtask

  task automatic master_reset();
    aw_q.delete();
    w_q.delete();
    b_q.delete();
    ar_q.delete();
    foreach (rd_open[i])
      rd_open[i].delete();
    aw_cur = null;
    w_cur = null;
    ar_cur = null;
    w_beat = 0;
    reads_open = 0;
    reads_pending = 0;
    writes_pending = 0;
    r_active = 1'b0;
  endtask

  function automatic bit writes_idle();
    return writes_pending == 0;
  endfunction

  function automatic bit reads_idle();
    return reads_pending == 0;
  endfunction

  // DRAM scheduler model, reset with rst_n

  dram_model  dram_image;
  sched_cmd   stray_q[$];
  sched_cmd   ret_cur;
  int         ret_beat;
  bit         tag_open[128];
  int         cmd_ready_pct;
  int         sch_wready_pct;
  int         lat_min;
  int         lat_max;
  bit         row_hit_first;
  int         data_lat_min;
  bit         cmd_hold;
  longint     data_beats;
  longint     ecc_beats;
  longint     cmd_count;
  longint     last_cmd_cycle[bit [22:0]];
  longint     rmw_reads;
  longint     ecc_fills;
  bit         hold_return;
  longint     data_return_release;
  longint     rmw_return_release;
  longint     data_read_cmds;
  bit [22:0]  held_line;
  longint     ecc_writeback_cycle[bit [22:0]];
  longint     ecc_writeback_done[bit [22:0]];
  longint     ecc_fill_cycle[bit [22:0]];
  longint     returns_ended;
  longint     return_end_cycle;
  bit         hold_wlast;
  longint     wlast_release;
  bit         hold_ecc_wdata;
  longint     wlast_cycle[bit [22:0]];
  int         data_reads[bit [22:0]];
  bit         echo_rmw;
  int         rmw_echoes;
  bit         oldest_return;
  bit [22:0]  rmw_lines[$];
  longint     first_cmd_cycle[bit [22:0]];
  longint     read_end_cycle[bit [22:0]];
  longint     rmw_cmd_cycle[bit [22:0]];
  longint     ecc_writebacks;

  initial begin
    dram_image = new();
    ret_cur = null;
    ret_beat = 0;
    foreach (tag_open[i])
      tag_open[i] = 1'b0;
    cmd_ready_pct = 100;
    sch_wready_pct = 100;
    lat_min = 4;
    lat_max = 12;
    row_hit_first = 1'b0;
    data_lat_min = 200;
    cmd_hold = 1'b0;
    data_beats = 0;
    ecc_beats = 0;
    cmd_count = 0;
    rmw_reads = 0;
    ecc_fills = 0;
    ecc_writebacks = 0;
    hold_return = 1'b0;
    held_line = '0;
    data_return_release = 0;
    rmw_return_release = 0;
    data_read_cmds = 0;
    returns_ended = 0;
    return_end_cycle = 0;
    hold_wlast = 1'b0;
    wlast_release = 0;
    hold_ecc_wdata = 1'b0;
    echo_rmw = 1'b0;
    rmw_echoes = 0;
    oldest_return = 1'b0;
    sch_cmd_ready = 1'b0;
    sch_wready = 1'b0;
    sch_rvalid = 1'b0;
    sch_rdata = '0;
    sch_rtag = '0;
    sch_rlast = 1'b0;
  end

  task automatic scheduler_reset();
    dram_image.reset();
    stray_q.delete();
    ret_cur = null;
    ret_beat = 0;
    foreach (tag_open[i])
      tag_open[i] = 1'b0;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_cmd_ready <= #(INPUT_DELAY) 1'b0;
      sch_wready <= #(INPUT_DELAY) 1'b0;
      sch_rvalid <= #(INPUT_DELAY) 1'b0;
      sch_rlast <= #(INPUT_DELAY) 1'b0;
    end else begin
      scheduler_step();
    end
  end

  task automatic scheduler_step();
    sched_cmd candidates[$];

    // write data, in command order, never before the command handshake
    if (sch_wvalid && dram_image.wdata_q.size() == 0)
      fail("scheduler write beat presented before its command handshake");
    if (sch_wvalid && sch_wready && dram_image.wdata_q.size() > 0) begin
      begin
        sched_cmd c;
        c = dram_image.wdata_q[0];
        if (sch_wlast != (c.beats == 3))
          fail($sformatf("sch_wlast=%0d on beat %0d of the write to line %06h", sch_wlast, c.beats, c.addr));
        if (c.addr < ECC_LINE_BASE) begin
          if (sch_wmask != 16'hFFFF)
            fail($sformatf("data line %06h written with mask %04h", c.addr, sch_wmask));
          data_beats++;
        end else begin
          if (sch_wmask[7:0] != 8'h00 && sch_wmask[7:0] != 8'hFF ||
              sch_wmask[15:8] != 8'h00 && sch_wmask[15:8] != 8'hFF)
            fail($sformatf("check-byte line %06h written with mask %04h", c.addr, sch_wmask));
          ecc_beats++;
        end
        c.data[c.beats*128 +: 128] = sch_wdata;
        c.mask[c.beats*16 +: 16] = sch_wmask;
        c.beats++;
        if (c.beats == 4) begin
          void'(dram_image.wdata_q.pop_front());
          wlast_cycle[c.addr] = cycle;
          if (c.addr >= ECC_LINE_BASE)
            ecc_writeback_done[c.addr] = cycle;
        end
      end
    end

    // line ordering that the block guarantees
    if (sch_cmd_valid && !sch_cmd_write && dram_image.write_open(sch_cmd_addr))
      fail($sformatf("read of line %06h presented before the data of its write was taken", sch_cmd_addr));
    if (sch_cmd_valid && sch_cmd_addr < ECC_LINE_BASE && (sch_cmd_write || sch_cmd_tag >= 64) &&
        dram_image.data_read_open(sch_cmd_addr))
      fail($sformatf("%s of line %06h presented while a data read of it is outstanding",
                     sch_cmd_write ? "write" : "fill", sch_cmd_addr));

    // command
    if (trace_scheduler && sch_cmd_valid && sch_cmd_ready)
      $display("cycle %0d: scheduler takes %s line %06h tag %0d", cycle, sch_cmd_write ? "write" : "read",
               sch_cmd_addr, sch_cmd_tag);
    if (trace_scheduler && sch_rvalid && sch_rlast)
      $display("cycle %0d: return of tag %0d ends", cycle, sch_rtag);
    if (sch_cmd_valid && sch_cmd_ready) begin
      sched_cmd c;
      bit ecc_region;
      c = new();
      c.write = sch_cmd_write;
      c.addr = sch_cmd_addr;
      c.tag = sch_cmd_tag;
      ecc_region = sch_cmd_addr >= ECC_LINE_BASE;
      cmd_count++;
      last_cmd_cycle[sch_cmd_addr] = cycle;
      if (!first_cmd_cycle.exists(sch_cmd_addr))
        first_cmd_cycle[sch_cmd_addr] = cycle;
      if (c.write && ecc_region) begin
        ecc_writeback_cycle[c.addr] = cycle;
        ecc_writebacks++;
      end
      if (!c.write && c.tag == 80)
        ecc_fill_cycle[c.addr] = cycle;
      if (c.write) begin
        if (c.tag != 0)
          fail($sformatf("write command to line %06h carries tag %0d", c.addr, c.tag));
        dram_image.wdata_q.push_back(c);
      end else begin
        if (tag_open[c.tag])
          fail($sformatf("read tag %0d issued again while outstanding (line %06h)", c.tag, c.addr));
        if (c.tag > 80 || (c.tag == 80) != ecc_region)
          fail($sformatf("read tag %0d for line %06h", c.tag, c.addr));
        if (c.tag >= 64 && c.tag < 80) begin
          rmw_reads++;
          rmw_lines.push_back(c.addr);
          rmw_cmd_cycle[c.addr] = cycle;
        end
        if (c.tag == 80)
          ecc_fills++;
        if (c.tag < 64) begin
          data_reads[c.addr] = data_reads.exists(c.addr) ? data_reads[c.addr] + 1 : 1;
          data_read_cmds++;
        end
        tag_open[c.tag] = 1'b1;
        if (row_hit_first && !ecc_region)
          c.due = cycle + data_lat_min + $urandom_range(lat_max - lat_min);
        else
          c.due = cycle + lat_min + $urandom_range(lat_max - lat_min);
      end
      dram_image.line_q[c.addr].push_back(c);
    end

    // complete writes in order on each line, and find reads that may return
    dram_image.advance(cycle, ret_cur, candidates);
    if (hold_return)
      foreach (candidates[i])
        if (candidates[i].addr == held_line && candidates[i].tag < 64) begin
          candidates.delete(i);
          break;
        end

    // data reads and read-modify-write fills wait for their release cycles, check-byte fills never
    if (cycle < data_return_release)
      for (int i = candidates.size() - 1; i >= 0; i--)
        if (candidates[i].tag < 64)
          candidates.delete(i);
    if (cycle < rmw_return_release)
      for (int i = candidates.size() - 1; i >= 0; i--)
        if (candidates[i].tag >= 64 && candidates[i].tag < 80)
          candidates.delete(i);

    // read return, four beats back to back
    if (ret_cur == null) begin
      if (stray_q.size() > 0) begin
        ret_cur = stray_q.pop_front();
        ret_beat = 0;
        if (tag_open[ret_cur.tag])
          fail($sformatf("testbench sends a stray return on tag %0d, which is outstanding", ret_cur.tag));
      end else if (candidates.size() > 0) begin
        int pick;
        pick = $urandom_range(candidates.size() - 1);
        if (oldest_return)
          foreach (candidates[i])
            if (candidates[i].due < candidates[pick].due)
              pick = i;
        ret_cur = candidates[pick];
        ret_cur.data = dram_image.read(ret_cur.addr);
        ret_beat = 0;
      end
    end
    if (ret_cur != null) begin
      sch_rvalid <= #(INPUT_DELAY) 1'b1;
      sch_rdata <= #(INPUT_DELAY) ret_cur.data[ret_beat*128 +: 128];
      sch_rtag <= #(INPUT_DELAY) ret_cur.tag;
      sch_rlast <= #(INPUT_DELAY) ret_beat == 3;
      ret_beat++;
      if (ret_beat == 4) begin
        returns_ended++;
        return_end_cycle = cycle + 1;
        if (!ret_cur.stray) begin
          tag_open[ret_cur.tag] = 1'b0;
          dram_image.retire(ret_cur);
          if (ret_cur.tag < 64)
            read_end_cycle[ret_cur.addr] = cycle;
        end

        // a stray return on the tag of a fill that has just ended, in the next cycle
        if (echo_rmw && !ret_cur.stray && ret_cur.tag >= 64 && ret_cur.tag < 80) begin
          sched_cmd echo;
          echo = new();
          echo.stray = 1'b1;
          echo.tag = ret_cur.tag;
          echo.data = random512();
          stray_q.push_front(echo);
          rmw_echoes++;
        end
        ret_cur = null;
      end
    end else begin
      sch_rvalid <= #(INPUT_DELAY) 1'b0;
      sch_rlast <= #(INPUT_DELAY) 1'b0;
    end

    sch_cmd_ready <= #(INPUT_DELAY) !cmd_hold && $urandom_range(99) < cmd_ready_pct;
    sch_wready <= #(INPUT_DELAY) $urandom_range(99) < sch_wready_pct && !wlast_held() && !ecc_wdata_held();
  endtask

  // the last data beat of a data line waits for its release cycle
  function automatic bit wlast_held();
    if (!hold_wlast || dram_image.wdata_q.size() == 0 || cycle >= wlast_release)
      return 1'b0;
    return dram_image.wdata_q[0].addr < ECC_LINE_BASE && dram_image.wdata_q[0].beats == 3;
  endfunction

  // check-byte line writes take no data while hold_ecc_wdata is set
  function automatic bit ecc_wdata_held();
    return hold_ecc_wdata && dram_image.wdata_q.size() > 0 && dram_image.wdata_q[0].addr >= ECC_LINE_BASE;
  endfunction

  task automatic send_stray(bit [6:0] tag);
    sched_cmd c;
    c = new();
    c.stray = 1'b1;
    c.tag = tag;
    c.data = random512();
    stray_q.push_back(c);
  endtask

  // stored errors, for lines that sit in DRAM alone
  task automatic inject_data_flip(bit [22:0] line, int bit_index);
    dram_image.flip(line, bit_index);
    model.flip_data(line, bit_index);
  endtask

  task automatic inject_check_flip(bit [22:0] line, int word, int bit_index);
    bit [22:0] ecc_line;
    int offset;
    ecc_line = ECC_LINE_BASE + line[22:3];
    offset = (line[2:0] * 8 + word) * 8 + bit_index;
    dram_image.flip(ecc_line, offset);
    model.flip_check(line, word, bit_index);
  endtask

  // port rules

  bit         core_low_q;
  bit         cfg_low_q;
  bit         core_was_up;
  bit         cfg_was_up;
  bit         b_hold_q;
  bit [7:0]   b_last_q;
  bit         r_wait_q;
  bit [136:0] r_last_q;
  bit         cmd_wait_q;
  bit [30:0]  cmd_last_q;
  bit         w_wait_q;
  bit [144:0] w_last_q;
  bit         cfg_b_wait_q;
  bit [1:0]   cfg_b_last_q;
  bit         cfg_r_wait_q;
  bit [33:0]  cfg_r_last_q;

  initial begin
    core_low_q = 1'b0;
    cfg_low_q = 1'b0;
    core_was_up = 1'b0;
    cfg_was_up = 1'b0;
    b_hold_q = 1'b0;
    r_wait_q = 1'b0;
    cmd_wait_q = 1'b0;
    w_wait_q = 1'b0;
    cfg_b_wait_q = 1'b0;
    cfg_r_wait_q = 1'b0;
    b_last_q = '0;
    r_last_q = '0;
    cmd_last_q = '0;
    w_last_q = '0;
    cfg_b_last_q = '0;
    cfg_r_last_q = '0;
  end

  // A reset asserted in a run holds the ports from its assertion, so the first edge after it is
  // checked too. The reset at time 0 is judged only once it has acted at an edge.
  always @(posedge clk) begin
    if (!rst_n && (core_low_q || core_was_up)) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || sch_cmd_valid || sch_wvalid)
        fail($sformatf("core port active in reset: awready=%0d wready=%0d arready=%0d bvalid=%0d rvalid=%0d cmd_valid=%0d wvalid=%0d",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, sch_cmd_valid, sch_wvalid));
    end
    if (rst_n && core_low_q == 1'b0) begin
      if (b_hold_q && (!axi_bvalid || {axi_bid, axi_bresp} != b_last_q))
        fail("B changed while BVALID waited for BREADY");
      if (r_wait_q && (!axi_rvalid || {axi_rid, axi_rresp, axi_rlast, axi_rdata} != r_last_q))
        fail("R changed while RVALID waited for RREADY");
      if (cmd_wait_q && (!sch_cmd_valid || {sch_cmd_write, sch_cmd_addr, sch_cmd_tag} != cmd_last_q))
        fail("scheduler command changed while it waited for sch_cmd_ready");
      if (w_wait_q && (!sch_wvalid || {sch_wlast, sch_wmask, sch_wdata} != w_last_q))
        fail("scheduler write beat changed while it waited for sch_wready");
    end
    core_low_q <= !rst_n;
    core_was_up <= core_was_up || rst_n;
    b_hold_q <= rst_n && axi_bvalid && !axi_bready;
    b_last_q <= {axi_bid, axi_bresp};
    r_wait_q <= rst_n && axi_rvalid && !axi_rready;
    r_last_q <= {axi_rid, axi_rresp, axi_rlast, axi_rdata};
    cmd_wait_q <= rst_n && sch_cmd_valid && !sch_cmd_ready;
    cmd_last_q <= {sch_cmd_write, sch_cmd_addr, sch_cmd_tag};
    w_wait_q <= rst_n && sch_wvalid && !sch_wready;
    w_last_q <= {sch_wlast, sch_wmask, sch_wdata};
  end

  always @(posedge clk_cfg) begin
    if (trace_scheduler && (cfg_awvalid && cfg_awready || cfg_wvalid && cfg_wready || cfg_bvalid && cfg_bready ||
                            cfg_arvalid && cfg_arready || cfg_rvalid && cfg_rready))
      $display("cycle %0d: AXI4-Lite aw=%0d:%03h w=%0d:%08h/%h b=%0d:%0d ar=%0d:%03h r=%0d:%08h", cycle,
               cfg_awvalid && cfg_awready, cfg_awaddr, cfg_wvalid && cfg_wready, cfg_wdata, cfg_wstrb,
               cfg_bvalid && cfg_bready, cfg_bresp, cfg_arvalid && cfg_arready, cfg_araddr, cfg_rvalid && cfg_rready, cfg_rdata);
    if (!rst_cfg_n && (cfg_low_q || cfg_was_up)) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid || cfg_irq)
        fail("AXI4-Lite port active in reset");
    end
    if (rst_cfg_n && !cfg_low_q) begin
      if (cfg_b_wait_q && (!cfg_bvalid || cfg_bresp != cfg_b_last_q))
        fail("AXI4-Lite B changed while BVALID waited for BREADY");
      if (cfg_r_wait_q && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != cfg_r_last_q))
        fail("AXI4-Lite R changed while RVALID waited for RREADY");
    end
    cfg_low_q <= !rst_cfg_n;
    cfg_was_up <= cfg_was_up || rst_cfg_n;
    cfg_b_wait_q <= rst_cfg_n && cfg_bvalid && !cfg_bready;
    cfg_b_last_q <= cfg_bresp;
    cfg_r_wait_q <= rst_cfg_n && cfg_rvalid && !cfg_rready;
    cfg_r_last_q <= {cfg_rresp, cfg_rdata};
  end

  // AXI4-Lite master, reset with rst_cfg_n

  initial begin
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
  end

  always @(negedge rst_cfg_n) begin
    cfg_awvalid <= #(INPUT_DELAY) 1'b0;
    cfg_wvalid <= #(INPUT_DELAY) 1'b0;
    cfg_bready <= #(INPUT_DELAY) 1'b0;
    cfg_arvalid <= #(INPUT_DELAY) 1'b0;
    cfg_rready <= #(INPUT_DELAY) 1'b0;
  end

  // one access at a time, served on clk_cfg
  bit        csr_start;
  bit        csr_done;
  bit        csr_is_write;
  bit [11:0] csr_addr;
  bit [31:0] csr_data;
  bit [3:0]  csr_strb;
  int        csr_order;
  bit [31:0] csr_result;
  bit [1:0]  csr_resp;

  initial begin
    csr_start = 1'b0;
    csr_done = 1'b0;
    csr_is_write = 1'b0;
    csr_addr = '0;
    csr_data = '0;
    csr_strb = '0;
    csr_order = 0;
    csr_result = '0;
    csr_resp = '0;
    forever begin
      @(posedge clk_cfg);
      if (csr_start) begin
        csr_start = 1'b0;
        csr_result = '0;
        csr_resp = 2'bxx;
        if (rst_cfg_n) begin
          if (csr_is_write)
            csr_write_cycle();
          else
            csr_read_cycle();
        end
        csr_done = 1'b1;
      end
    end
  end

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  task automatic csr_write_cycle();
    bit aw_pending;
    bit w_pending;
    int order;
    int waited;
    order = csr_order;
    aw_pending = order != 2;
    w_pending = order != 1;
    cfg_awvalid <= #(INPUT_DELAY) aw_pending;
    cfg_awaddr <= #(INPUT_DELAY) csr_addr;
    cfg_wvalid <= #(INPUT_DELAY) w_pending;
    cfg_wdata <= #(INPUT_DELAY) csr_data;
    cfg_wstrb <= #(INPUT_DELAY) csr_strb;
    waited = 0;
    while (aw_pending || w_pending || order != 0) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n)
        return;
      if (aw_pending && cfg_awready) begin
        aw_pending = 1'b0;
        cfg_awvalid <= #(INPUT_DELAY) 1'b0;
      end
      if (w_pending && cfg_wready) begin
        w_pending = 1'b0;
        cfg_wvalid <= #(INPUT_DELAY) 1'b0;
      end
      if (order == 1 && !aw_pending) begin
        w_pending = 1'b1;
        cfg_wvalid <= #(INPUT_DELAY) 1'b1;
        order = 0;
      end else if (order == 2 && !w_pending) begin
        aw_pending = 1'b1;
        cfg_awvalid <= #(INPUT_DELAY) 1'b1;
        order = 0;
      end
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite write of %03h not accepted", csr_addr));
        return;
      end
    end
    cfg_bready <= #(INPUT_DELAY) 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n)
        return;
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite write of %03h got no response", csr_addr));
        return;
      end
    end while (!cfg_bvalid);
    csr_resp = cfg_bresp;
    cfg_bready <= #(INPUT_DELAY) 1'b0;
  endtask

  task automatic csr_read_cycle();
    int waited;
    cfg_arvalid <= #(INPUT_DELAY) 1'b1;
    cfg_araddr <= #(INPUT_DELAY) csr_addr;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n)
        return;
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite read of %03h not accepted", csr_addr));
        return;
      end
    end while (!cfg_arready);
    cfg_arvalid <= #(INPUT_DELAY) 1'b0;
    cfg_rready <= #(INPUT_DELAY) 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (!rst_cfg_n)
        return;
      if (++waited > 200) begin
        fail($sformatf("AXI4-Lite read of %03h got no data", csr_addr));
        return;
      end
    end while (!cfg_rvalid);
    csr_result = cfg_rdata;
    csr_resp = cfg_rresp;
    cfg_rready <= #(INPUT_DELAY) 1'b0;
  endtask

  task automatic csr_access();
    csr_done = 1'b0;
    csr_start = 1'b1;
    while (!csr_done)
      @(posedge clk);
  endtask

  task automatic csr_write(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp,
                           input bit [3:0] strb = 4'hF, input int order = 0);
    csr_is_write = 1'b1;
    csr_addr = addr;
    csr_data = data;
    csr_strb = strb;
    csr_order = order;
    csr_access();
    resp = csr_resp;
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    csr_is_write = 1'b0;
    csr_addr = addr;
    csr_access();
    data = csr_result;
    resp = csr_resp;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    csr_is_write = 1'b1;
    csr_addr = addr;
    csr_data = data;
    csr_strb = 4'hF;
    csr_order = 0;
    csr_access();
    if (csr_resp != OKAY)
      fail(report::register_text(1'b1, addr, data, csr_resp, 0, 0));
    if (addr == REG_CTRL)
      model.ecc_check = data[0];
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    csr_is_write = 1'b0;
    csr_addr = addr;
    csr_access();
    data = csr_result;
    if (csr_resp != OKAY)
      fail(report::register_text(1'b0, addr, csr_result, csr_resp, 0, 0));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] care = '1);
    csr_is_write = 1'b0;
    csr_addr = addr;
    csr_access();
    if (csr_resp != OKAY || (csr_result & care) != (expected & care))
      fail(report::register_text(1'b0, addr, csr_result, csr_resp, expected, care));
  endtask

  // traffic

  function automatic axi_burst make_burst(bit write, bit [31:0] addr, int len, int size = 4,
                                          bit [1:0] burst = INCR, int id = 0);
    return burst_maker::make(write, addr, len, size, burst, id);
  endfunction

  task automatic send(axi_burst b);
    if (b.write) begin
      aw_q.push_back(b);
      w_q.push_back(b);
      writes_pending++;
    end else begin
      ar_q.push_back(b);
      reads_pending++;
    end
  endtask

  task automatic write_line(bit [31:0] addr, int id = 0);
    send(make_burst(1, {addr[31:6], 6'd0}, 3, 4, INCR, id));
  endtask

  task automatic read_line(bit [31:0] addr, int id = 0);
    send(make_burst(0, {addr[31:6], 6'd0}, 3, 4, INCR, id));
  endtask

  task automatic random_traffic(int bursts, bit [31:0] base, int lines, int ids, int write_pct,
                                bit odd_ones, int depth = 6);
    for (int n = 0; n < bursts; n++) begin
      while (aw_q.size() + ar_q.size() >= depth)
        @(posedge clk);
      send(burst_maker::pick($urandom_range(99) < write_pct, base, lines, ids, odd_ones));
      if ($urandom_range(99) < 20)
        repeat ($urandom_range(6)) @(posedge clk);
    end
  endtask

  task automatic wait_writes(int limit = 30000);
    int n;
    n = 0;
    while (!writes_idle()) begin
      @(posedge clk);
      if (++n > limit) begin
        fail($sformatf("writes still open after %0d cycles (%0d awaiting B)", limit, b_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit = 30000);
    int n;
    n = 0;
    while (!reads_idle()) begin
      @(posedge clk);
      if (++n > limit) begin
        fail($sformatf("reads still open after %0d cycles (%0d bursts)", limit, reads_open));
        return;
      end
    end
  endtask

  // as wait_reads, for a case that reports its own failure
  task automatic wait_reads_within(int limit, output bit done);
    int n;
    n = 0;
    while (!reads_idle() && n < limit) begin
      @(posedge clk);
      n++;
    end
    done = reads_idle();
  endtask

  task automatic wait_idle(int limit = 30000);
    wait_writes(limit);
    wait_reads(limit);
  endtask

  // a reset during the flush leaves its outcome open, so only a clean one counts
  task automatic flush(int limit = 30000);
    bit [31:0] status;
    int unsigned request;
    int resets;
    longint start;
    request = model.done_seq;
    resets = core_resets + cfg_resets;
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, model.ecc_check});
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        fail("FLUSH_BUSY did not clear");
        return;
      end
    end while (status[0]);
    if (resets == core_resets + cfg_resets)
      model.flush_done(request);
  endtask

  task automatic check_dram();
    string message;
    int lines;
    message = dram_image.compare(model, lines);
    if (message != "")
      fail({"after the flush ", message});
    else
      $display("cycle %0d: DRAM image matches the model on %0d lines", cycle, lines);
  endtask

  task automatic expect_counts(int ce, int ue, int poison, int stray);
    bit [31:0] value;
    repeat (48) @(posedge clk);
    reg_expect(REG_CE_COUNT, ce);
    reg_expect(REG_UE_COUNT, ue);
    reg_expect(REG_POISON_COUNT, poison);
    reg_expect(REG_STRAY_COUNT, stray);
  endtask

  task automatic read_count(bit [11:0] addr, output int count);
    bit [31:0] value;
    reg_read(addr, value);
    count = value;
  endtask

  task automatic core_reset(int length = 16);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_resets++;
    master_reset();
    scheduler_reset();
    model.core_reset();
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int length = 16);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    cfg_resets++;
    model.ecc_check = 1'b1;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
  endtask

  // after a reset input rises, the address readies are 1 by the fourth edge of their clock
  task automatic check_core_ready();
    bit aw_seen;
    bit ar_seen;
    aw_seen = 1'b0;
    ar_seen = 1'b0;
    repeat (4) begin
      @(posedge clk);
      aw_seen |= axi_awready;
      ar_seen |= axi_arready;
    end
    if (!aw_seen || !ar_seen)
      fail($sformatf("after rst_n rose, AWREADY seen %0d and ARREADY seen %0d by the fourth edge", aw_seen, ar_seen));
  endtask

  task automatic check_cfg_ready();
    bit aw_seen;
    bit w_seen;
    bit ar_seen;
    aw_seen = 1'b0;
    w_seen = 1'b0;
    ar_seen = 1'b0;
    repeat (4) begin
      @(posedge clk_cfg);
      aw_seen |= cfg_awready;
      w_seen |= cfg_wready;
      ar_seen |= cfg_arready;
    end
    if (!aw_seen || !w_seen || !ar_seen)
      fail($sformatf("after rst_cfg_n rose, readies seen AW %0d W %0d AR %0d by the fourth edge", aw_seen, w_seen, ar_seen));
  endtask

  task automatic end_checks(bit no_errors);
    wait_idle();
    flush();
    check_dram();
    if (no_errors) begin
      expect_counts(0, 0, 0, 0);
      reg_expect(REG_ERR_ADDR, 0, 32'h8000_0000);
    end
  endtask

  // counterexamples of the protocol models, in their order of events

  task automatic single_write(bit [31:0] addr, bit [15:0] strb, int id = 0);
    axi_burst b;
    b = make_burst(1, addr, 0, 4, INCR, id);
    b.strb[0] = strb;
    send(b);
  endtask

  task automatic old_data(bit [31:0] x, bit [31:0] y);
    write_line(x);
    write_line(y);
    wait_writes();
    flush();
  endtask

  task automatic case_line_close(bit [31:0] x);
    axi_burst b;
    old_data(x, x + 512);
    single_write(x, 16'h00FF);
    wait_writes();

    // the data read of x is kept outstanding while the rest of the line arrives
    row_hit_first = 1'b1;
    data_lat_min = 80;
    read_line(x, 2);
    while (!dram_image.data_read_open(x[28:6]))
      @(posedge clk);
    b = make_burst(1, x, 3);
    b.strb[0] = 16'hFF00;
    send(b);
    wait_idle();
    row_hit_first = 1'b0;
    flush();
  endtask

  task automatic case_pipe_order(bit [31:0] x);
    old_data(x, x + 512);
    single_write(x + 16, 16'hFF00);
    repeat (4) @(posedge clk);
    send(make_burst(0, x, 1, 4, INCR, 3));
    @(posedge clk);
    single_write(x, 16'hFF00);
    send(make_burst(0, x, 0, 4, INCR, 3));
    wait_idle();
  endtask

  task automatic case_pipe_order_full(bit [31:0] x);
    old_data(x, x + 512);
    single_write(x, 16'h00FF);
    repeat (3) @(posedge clk);
    send(make_burst(0, x, 1, 4, INCR, 5));
    @(posedge clk);
    single_write(x + 16, 16'hFFFF);
    send(make_burst(0, x + 16, 0, 4, INCR, 5));
    wait_idle();
  endtask

  task automatic case_pipe_choice(bit [31:0] x);
    single_write(x, 16'h00FF);
    single_write(x + 512, 16'hFFFF);
    wait_writes();
    send(make_burst(0, x, 0, 4, INCR, 1));
    send(make_burst(0, x + 512, 0, 4, INCR, 2));
    wait_reads();
  endtask

  task automatic case_pipe_clear(bit [31:0] x);
    old_data(x, x + 512);
    single_write(x, 16'h00FF);
    wait_writes();
    flush();
    single_write(x, 16'hFFFF);
    single_write(x + 512, 16'hFF00);
    send(make_burst(0, x + 512, 0, 4, INCR, 7));
    wait_idle();
    flush();
    check_dram();
  endtask

  task automatic case_pipe_forward(bit [31:0] x);
    old_data(x, x + 512);
    single_write(x, 16'hFF00);
    single_write(x, 16'h00FF);
    while (aw_q.size() > 0)
      @(posedge clk);
    repeat (2) @(posedge clk);
    single_write(x, 16'hFF00);
    wait_writes();
    fork
      flush();
      begin
        repeat (2) @(posedge clk);
        send(make_burst(0, x, 0, 4, INCR, 7));
      end
    join
    wait_reads();
    check_dram();
  endtask

  // the read of y returns two cycles after its command, with the last write to y in flight
  task automatic case_pipe_written(bit [31:0] x);
    old_data(x, x + 512);
    single_write(x, 16'h00FF);
    single_write(x + 512, 16'hFFFF);
    wait_writes();
    flush();
    lat_min = 2;
    lat_max = 2;
    send(make_burst(0, x + 512, 0, 4, INCR, 7));
    repeat (2) @(posedge clk);
    single_write(x + 512, 16'hFF00);
    wait_idle();
    lat_min = 4;
    lat_max = 12;
    flush();
    check_dram();
  endtask

  // the read of x keeps its check-byte line pinned while 32 reads of other check-byte lines
  // pass it, so the cache of 32 lines must replace around it
  task automatic case_line_pin(bit [31:0] x);
    bit [22:0] x_ecc;
    longint fills_before;
    longint fill_before;
    longint fill_after;
    int waited;
    x_ecc = ECC_LINE_BASE + x[28:9];
    for (int n = 1; n <= 32; n++)
      write_line(x + n * 512);
    wait_writes();
    flush();
    core_reset();
    write_line(x);
    wait_writes();
    flush();

    row_hit_first = 1'b1;
    data_lat_min = 300;
    hold_return = 1'b1;
    held_line = x[28:6];
    fill_before = ecc_fill_cycle.exists(x_ecc) ? ecc_fill_cycle[x_ecc] : -1;
    read_line(x, 9);
    waited = 0;
    while (!dram_image.data_read_open(x[28:6]) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    fills_before = ecc_fills;
    for (int n = 1; n <= 32; n++)
      read_line(x + n * 512, n % 8);
    waited = 0;
    while (reads_pending > 1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (reads_pending > 1)
      fail($sformatf("line_pin: %0d reads still open behind the held read of %08h", reads_pending - 1, x));
    if (ecc_fills - fills_before < 32)
      fail($sformatf("line_pin: %0d check-byte fills while the read of %08h was held, expected 32",
                     ecc_fills - fills_before, x));
    fill_after = ecc_fill_cycle.exists(x_ecc) ? ecc_fill_cycle[x_ecc] : -1;
    if (fill_after != fill_before)
      fail($sformatf("line_pin: check-byte line %06h filled at cycle %0d while the read of %08h was outstanding",
                     x_ecc, fill_after, x));
    hold_return = 1'b0;
    wait_reads();
    row_hit_first = 1'b0;
    expect_counts(0, 0, 0, 0);
  endtask

  // from an empty cache x's check-byte line takes slot 0 and 31 other dirty lines the rest, so the
  // read of y writes back x's line first. The read of x then wants it filled again while the
  // write-back's beats are held.
  task automatic case_line_fill(bit [31:0] x);
    bit [22:0] x_ecc;
    int waited;
    x_ecc = ECC_LINE_BASE + x[28:9];
    flush();
    core_reset();
    single_write(x, 16'h00FF);
    write_line(x);
    wait_writes();
    waited = 0;
    while ((!last_cmd_cycle.exists(x[28:6]) || dram_image.write_open(x[28:6])) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    for (int n = 1; n <= 31; n++)
      write_line(x + n * 512);
    wait_writes();
    waited = 0;
    while ((sch_cmd_valid || dram_image.wdata_q.size() > 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);

    sch_wready_pct = 0;
    read_line(x + 32 * 512, 1);
    waited = 0;
    while (!ecc_writeback_cycle.exists(x_ecc) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!ecc_writeback_cycle.exists(x_ecc))
      fail($sformatf("line_fill: check-byte line %06h was not written back on replacement", x_ecc));
    read_line(x, 5);
    repeat (150) @(posedge clk);
    sch_wready_pct = 100;
    wait_reads();
    if (!ecc_fill_cycle.exists(x_ecc) || !ecc_writeback_done.exists(x_ecc))
      fail($sformatf("line_fill: check-byte line %06h had no write-back and fill", x_ecc));
    else if (ecc_fill_cycle[x_ecc] <= ecc_writeback_done[x_ecc])
      fail($sformatf("line_fill: fill of %06h taken at cycle %0d, its write-back ended at %0d",
                     x_ecc, ecc_fill_cycle[x_ecc], ecc_writeback_done[x_ecc]));
    else if (ecc_writeback_done[x_ecc] - ecc_writeback_cycle[x_ecc] < 100)
      fail($sformatf("line_fill: write-back of %06h was not held (%0d cycles)", x_ecc,
                     ecc_writeback_done[x_ecc] - ecc_writeback_cycle[x_ecc]));
    expect_counts(0, 0, 0, 0);
  endtask

  // counts, status and log are read at the bound after the last beat of the return
  localparam int COUNT_BOUND = 32;

  task automatic wait_count_bound();
    while (cycle < return_end_cycle + COUNT_BOUND)
      @(posedge clk);
  endtask

  task automatic case_count_bound(bit [31:0] x);
    longint ended;
    write_line(x);
    wait_writes();
    flush();
    reg_write(REG_ERR_CLEAR, 1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    inject_data_flip(x[28:6], 2 * 64 + 7);
    ended = returns_ended;
    read_line(x, 3);
    while (returns_ended == ended || dram_image.data_read_open(x[28:6]))
      @(posedge clk);
    wait_count_bound();
    reg_expect(REG_CE_COUNT, 1);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_ERR_ADDR, {1'b1, 5'd0, 3'd2, x[28:6]}, 32'h83FF_FFFF);
    wait_reads();

    ended = returns_ended;
    send_stray(7'd90);
    while (returns_ended == ended)
      @(posedge clk);
    wait_count_bound();
    reg_expect(REG_STRAY_COUNT, 1);
    reg_expect(REG_IRQ_STATUS, 32'h9);
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_ERR_CLEAR, 1);
    expect_counts(0, 0, 0, 0);
  endtask

  // a full hit in the cycles around the line write of its entry, with a write to the line behind it
  task automatic case_pipe_release(bit [31:0] base);
    axi_burst b;
    for (int gap = 0; gap < 24; gap++) begin
      bit [31:0] x;
      x = base + gap * 64;
      single_write(x, 16'hFF00);
      wait_writes();
      b = make_burst(1, x, 3);
      b.strb[0] = 16'h00FF;
      send(b);
      wait_writes();
      repeat (gap) @(posedge clk);
      r_hold = 1'b1;
      read_line(x, 6);
      single_write(x, 16'h00FF);
      wait_writes();
      read_line(x, 6);
      repeat (30) @(posedge clk);
      r_hold = 1'b0;
      wait_reads();
    end
    flush();
    check_dram();
    for (int gap = 0; gap < 24; gap++)
      read_line(base + gap * 64, 4);
    wait_reads();
  endtask

  // the read-buffer line of a one-beat full hit, freed by its last beat taken from the copy, is
  // handed to the next burst's second line in the cycle the copy lands. With that line a miss,
  // a stale ready bit would send the full hit's beat in its place.
  task automatic case_line_reuse(bit [31:0] base);
    for (int step = 0; step < 24; step++)
      write_line(base + step * 256 + 128);
    wait_writes();
    flush();
    for (int step = 0; step < 48; step++) begin
      bit [31:0] p;
      int gap;
      int group;
      p = base + step * 256;
      gap = step % 12;
      group = step / 12;
      single_write(p, 16'hFFFF);
      if (group % 2 == 0)
        single_write(p + 112, 16'hFFFF);
      if (group >= 2)
        single_write(p + 128, 16'hFFFF);
      wait_writes();
      send(make_burst(0, p, 0, 4, INCR, 2));
      repeat (gap) @(posedge clk);
      send(make_burst(0, p + 112, 1, 4, INCR, step % 2 ? 3 : 2));
      wait_reads();
    end
    flush();
  endtask

  task automatic wait_data_reads(longint count, int limit = 2000);
    int waited;
    waited = 0;
    while (data_read_cmds < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d of %0d data reads reached the scheduler", data_read_cmds, count));
        return;
      end
    end
  endtask

  // Misses of id 7 whose DRAM returns are held take the given number of read-buffer lines. A one-beat
  // full hit of p follows, then a two-beat read whose first line is a full hit and whose second line
  // is a miss. The returns are let go 80 cycles later.
  task automatic full_buffer_reads(bit [31:0] p, bit [31:0] held, int lines, int gap);
    longint issued;
    single_write(p, 16'hFFFF);
    single_write(p + 112, 16'hFFFF);
    wait_writes();
    data_return_release = longint'(1) << 62;
    issued = data_read_cmds;
    send(make_burst(0, held, lines * 4 - 1, 4, INCR, 7));
    wait_data_reads(issued + lines);
    send(make_burst(0, p, 0, 4, INCR, 2));
    repeat (gap) @(posedge clk);
    send(make_burst(0, p + 112, 1, 4, INCR, 3));
    repeat (80) @(posedge clk);
    data_return_release = 0;
  endtask

  task automatic full_buffer_setup(bit [31:0] base, bit [31:0] held, int steps);
    for (int n = 0; n < wcb_pkg::RB_LINES; n++)
      write_line(held + n * 64, 1);
    for (int step = 0; step < steps; step++)
      write_line(base + step * 256 + 128);
    wait_writes();
    flush();
    reg_write(REG_EVICT, 0);
  endtask

  // With 62 lines held the full hit and the first line of the two-beat read take the last two, and
  // the second line waits for the full hit's line. The miss is still held in DRAM, so a beat that it
  // returns early comes from a stale ready bit. Steps with 61 lines held leave a line free for it.
  task automatic case_line_reuse_full(bit [31:0] base);
    bit [31:0] held;
    held = base + 32'h0001_0000;
    full_buffer_setup(base, held, 12);
    for (int step = 0; step < 12; step++) begin
      full_buffer_reads(base + step * 256, held, wcb_pkg::RB_LINES - 3 + step % 2, step / 2 % 3);
      wait_reads();
    end
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
  endtask

  // With 38 entries held open by partial lines, a full line takes one more and a write to a new
  // line then waits for an entry, because W1 passes a beat only while a free entry is lined up
  // behind the one that it takes. A full hit on the closed line, served while the line's last data
  // beat is taken, must return that line's data even when the waiting write gets the entry as
  // soon as it is released. WRAP reads from each beat put every row last in the copy.
  // From the ninth line on, eight misses have their returns held and let go around the AR handshake
  // of the full hit, so that beats bound for the read buffer can stall the copy.
  task automatic case_release_full_buffer(bit [31:0] base);
    axi_burst b;
    bit [31:0] stall;
    stall = base + 32'h3000;
    for (int n = 0; n < 8; n++)
      write_line(stall + n * 64, 3);
    wait_writes();
    flush();
    reg_write(REG_EVICT, 0);
    for (int n = 0; n < wcb_pkg::WB_LINES - 2; n++) begin
      b = make_burst(1, base + n * 64, 0, 4, INCR, n % 4);
      b.strb[0] = 16'h00F0;
      send(b);
    end
    wait_writes();
    hold_wlast = 1'b1;
    for (int n = 0; n < 32; n++) begin
      bit [31:0] x;
      bit [22:0] line;
      axi_burst r;
      int waited;
      longint release_at;
      longint issued;
      x = base + 32'h1000 + n * 64;
      line = x[28:6];
      if (n >= 8) begin
        data_return_release = longint'(1) << 62;
        issued = data_read_cmds;
        for (int m = 0; m < 8; m++)
          read_line(stall + m * 64, 7);
        wait_data_reads(issued + 8);
      end
      wlast_release = longint'(1) << 62;
      ar_release = longint'(1) << 62;
      write_line(x, 1);
      waited = 0;
      while (!(dram_image.wdata_q.size() > 0 && dram_image.wdata_q[0].addr == line &&
               dram_image.wdata_q[0].beats == 3 && sch_wvalid)) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("last data beat of line %06h not presented", line));
          break;
        end
      end
      wait_writes();
      write_line(base + 32'h2000 + n * 64, 2);
      repeat (4) @(posedge clk);
      r = make_burst(0, x + 16 * (n % 4), 3, 4, WRAP, 5);
      release_at = cycle + 2;
      ar_release = release_at;
      wlast_release = release_at + 1 + n % 8 / 2;
      data_return_release = release_at - 3 + n / 8 * 2;
      send(r);
      wait_reads();
      drain_writes();
    end
    hold_wlast = 1'b0;
    ar_release = 0;
    wlast_release = 0;
    data_return_release = 0;
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();
  endtask

  // runs

  // beats without a strobe on their own lanes write nothing and send nothing to the scheduler
  task automatic case_zero_strobe(bit [31:0] base);
    axi_burst b;
    bit [22:0] line;
    b = make_burst(1, base, 0);
    b.strb[0] = 16'h0000;
    send(b);
    b = make_burst(1, base + 64, 3, 4, INCR, 1);
    foreach (b.strb[k])
      b.strb[k] = 16'h0000;
    send(b);
    b = make_burst(1, base + 128 + 3, 0, 0, INCR, 2);
    b.strb[0] = 16'hFFF7;
    send(b);
    b = make_burst(1, base + 192 + 8, 1, 3, INCR, 3);
    b.strb[0] = 16'h00FF;
    b.strb[1] = 16'hFF00;
    send(b);
    wait_writes();
    flush();
    for (int n = 0; n < 4; n++) begin
      line = 23'((base + n * 64) >> 6);
      if (last_cmd_cycle.exists(line))
        fail($sformatf("line %06h, written only by beats without strobes, reached the scheduler at cycle %0d",
                       line, last_cmd_cycle[line]));
    end
  endtask

  // a stray return right behind a fill's own return on its tag changes nothing and counts once
  task automatic case_rmw_echo(bit [31:0] base);
    axi_burst b;
    int echoes;
    for (int n = 0; n < 24; n++)
      write_line(base + n * 64, n % 4);
    wait_writes();
    flush();
    reg_write(REG_ERR_CLEAR, 1);
    echoes = rmw_echoes;
    echo_rmw = 1'b1;
    for (int n = 0; n < 24; n++) begin
      b = make_burst(1, base + n * 64 + 16 * (n % 4), 0, 4, INCR, n % 4);
      b.strb[0] = 16'h0FF0;
      send(b);
    end
    wait_writes();
    flush();
    echo_rmw = 1'b0;
    echoes = rmw_echoes - echoes;
    if (echoes == 0)
      fail("no read-modify-write fill was followed by a stray return");
    expect_counts(0, 0, 0, echoes);
    check_dram();
    for (int n = 0; n < 24; n++)
      read_line(base + n * 64, 1);
    wait_reads();
    reg_write(REG_ERR_CLEAR, 1);
  endtask

  // one flipped bit at each of the 72 positions of both words of a beat, four per line
  task automatic case_every_bit(bit [31:0] base);
    bit [22:0] line;
    for (int n = 0; n < 36; n++)
      write_line(base + n * 64, n % 4);
    wait_writes();
    flush();
    core_reset();
    reg_write(REG_ERR_CLEAR, 1);
    for (int n = 0; n < 36; n++) begin
      line = 23'((base + n * 64) >> 6);
      for (int beat = 0; beat < 4; beat++) begin
        int word;
        int position;
        word = 2 * beat + (n < 18 ? 1 : 0);
        position = (n % 18) * 4 + beat;
        if (position < 64)
          inject_data_flip(line, word * 64 + position);
        else
          inject_check_flip(line, word, position - 64);
      end
    end
    for (int n = 0; n < 36; n++)
      read_line(base + n * 64, n % 8);
    wait_reads();
    expect_counts(144, 0, 0, 0);
    reg_write(REG_ERR_CLEAR, 1);
  endtask

  // Poisoned words pile up in the core while rst_cfg_n is low and are collected after it.
  // 576 words need more than nine bits of the count.
  task automatic case_poison_in_reset(bit [31:0] base);
    bit [22:0] line;
    longint fills;
    int waited;
    for (int n = 0; n < 72; n++)
      write_line(base + n * 64, n % 4);
    wait_writes();
    flush();
    reg_write(REG_ERR_CLEAR, 1);
    for (int n = 0; n < 72; n++) begin
      line = 23'((base + n * 64) >> 6);
      for (int word = 0; word < 8; word++) begin
        inject_data_flip(line, word * 64 + 5);
        inject_data_flip(line, word * 64 + 40);
      end
    end

    @(posedge clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    cfg_resets++;
    model.ecc_check = 1'b1;
    fills = rmw_reads;
    for (int n = 0; n < 72; n++)
      send(make_burst(1, base + n * 64 + 1, 0, 0, INCR, n % 4));
    wait_writes();
    waited = 0;
    while (rmw_reads - fills < 72 || dram_image.wdata_q.size() > 0 || sch_cmd_valid) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("%0d of 72 read-modify-writes seen during rst_cfg_n", rmw_reads - fills));
        break;
      end
    end
    repeat (100) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;

    expect_counts(0, 0, 576, 0);
    flush();
    reg_write(REG_ERR_CLEAR, 1);
  endtask

  // A full hit whose AR handshake comes before the cycle of the line's last data beat is served
  // from the closed entry. One at or after that cycle reads the line from DRAM. Lines start 121
  // cycles apart so that, with the buffer empty, each takes the entry after the last one's.
  task automatic case_read_after_send(bit [31:0] base);
    longint start;
    start = cycle;
    hold_wlast = 1'b1;
    for (int n = 0; n < 80; n++) begin
      bit [31:0] x;
      bit [22:0] line;
      axi_burst r;
      int reads;
      int offset;
      int waited;
      longint release_at;
      x = base + n * 64;
      line = 23'(x >> 6);
      while (cycle < start + n * 121)
        @(posedge clk);
      wlast_release = longint'(1) << 62;
      ar_release = longint'(1) << 62;
      write_line(x, n % 4);
      waited = 0;
      while (!(dram_image.wdata_q.size() > 0 && dram_image.wdata_q[0].addr == line &&
               dram_image.wdata_q[0].beats == 3 && sch_wvalid)) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("last data beat of line %06h not presented", line));
          break;
        end
      end
      wait_writes();
      reads = data_reads.exists(line) ? data_reads[line] : 0;
      r = make_burst(0, x, 3, 4, INCR, 5);
      offset = n < 40 ? 1 : -(n % 2);
      release_at = cycle + 2;
      ar_release = release_at;
      wlast_release = release_at + offset;
      send(r);
      wait_reads();
      waited = 0;
      while (!wlast_cycle.exists(line) || wlast_cycle[line] < release_at) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("last data beat of line %06h not taken", line));
          break;
        end
      end
      if (r.ar_cycle < wlast_cycle[line]) begin
        if (data_reads.exists(line) && data_reads[line] != reads)
          fail($sformatf("full hit on line %06h with AR at cycle %0d, before the last data beat at %0d, read DRAM",
                         line, r.ar_cycle, wlast_cycle[line]));
        if (r.first_valid_cycle - r.ar_cycle > 6)
          fail($sformatf("full hit on line %06h took %0d cycles to its first beat while its line was written",
                         line, r.first_valid_cycle - r.ar_cycle));
      end else if (!data_reads.exists(line) || data_reads[line] == reads) begin
        fail($sformatf("read of line %06h with AR at cycle %0d, at or after the last data beat at %0d, did not read DRAM",
                       line, r.ar_cycle, wlast_cycle[line]));
      end
    end
    hold_wlast = 1'b0;
    ar_release = 0;
    wlast_release = 0;
  endtask

  // The timeout runs for one tick period and stops again, which gives every open entry one idle
  // tick. Both writes start at the same clk_cfg phase to reach the core exactly that far apart.
  task automatic idle_window(int period);
    @(posedge clk);
    fork
      begin
        #(INPUT_DELAY);
        reg_write(REG_EVICT, {16'(2 * period), 16'd0});
      end
      repeat (period) @(posedge clk);
    join
    #(INPUT_DELAY);
    reg_write(REG_EVICT, 0);
  endtask

  // Below the low-water mark the entry idle for the most ticks is closed first. Every round
  // leaves one line a tick older than the other 38 of 39 lines. A beat waits while no entry is
  // free, so one entry is left free for the writes between rounds. Lines closed in a round take
  // new entries, so they come up again first once they have aged a tick.
  task automatic case_idle_order(bit [31:0] base);
    int idle[39];
    int order[$];
    int x;
    int first;
    int oldest;
    int waited;
    axi_burst b;
    wait_idle();
    flush();

    // check-byte lines in the cache, so a closed line's fill is not held back behind a load
    for (int n = 0; n < 39; n += 8)
      read_line(base + n * 64, 2);
    wait_reads();
    reg_write(REG_EVICT, 0);
    for (int n = 0; n < 39; n++) begin
      b = make_burst(1, base + n * 64, 0, 4, INCR, n % 4);
      b.strb[0] = 16'h00FF;
      send(b);
      idle[n] = 0;
      order.push_back(n);
    end
    wait_writes();
    idle_window(64);
    foreach (idle[n])
      idle[n]++;

    for (int round = 0; round < 60 && order.size() > 0; round++) begin
      x = -1;
      foreach (order[k])
        if (idle[order[k]] > 0) begin
          x = order[k];
          order.delete(k);
          break;
        end
      if (x < 0)
        x = order.pop_front();
      for (int n = 0; n < 39; n++) begin
        if (n == x)
          continue;
        b = make_burst(1, base + n * 64, 0, 4, INCR, n % 4);
        b.strb[0] = 16'h0F00;
        send(b);
        idle[n] = 0;
      end
      wait_writes();
      idle_window(64);
      oldest = 0;
      foreach (idle[n]) begin
        idle[n]++;
        if (idle[n] > oldest)
          oldest = idle[n];
      end

      // one entry short of the mark, then the mark off again once the first line is closed
      first = rmw_lines.size();
      reg_write(REG_EVICT, 32'h0000_0002);
      waited = 0;
      while (rmw_lines.size() == first) begin
        @(posedge clk);
        if (++waited > 1000) begin
          fail("no line was closed below the low-water mark");
          return;
        end
      end
      reg_write(REG_EVICT, 0);
      repeat (200) @(posedge clk);

      // fills need not follow the order of the closes, so only the set of lines closed is judged
      begin
        bit found;
        found = 1'b0;
        for (int k = first; k < rmw_lines.size(); k++) begin
          int line;
          line = int'(rmw_lines[k]) - int'(base >> 6);
          if (line < 0 || line >= 39)
            fail($sformatf("line %06h closed below the low-water mark", rmw_lines[k]));
          else if (idle[line] == oldest)
            found = 1'b1;
        end
        if (!found)
          fail($sformatf("below the low-water mark %0d lines were closed, and none was idle %0d ticks like line %06h",
                         rmw_lines.size() - first, oldest, (base >> 6) + x));
      end
      for (int k = first; k < rmw_lines.size(); k++) begin
        int line;
        line = int'(rmw_lines[k]) - int'(base >> 6);
        b = make_burst(1, base + line * 64, 0, 4, INCR, 1);
        b.strb[0] = 16'h00F0;
        send(b);
        idle[line] = 0;
        foreach (order[j])
          if (order[j] == line) begin
            order.delete(j);
            break;
          end
        order.push_front(line);
      end
      wait_writes();
    end
    reg_write(REG_EVICT, 32'h0040_0008);
  endtask

  // A full hit keeps its bound while a write to the very beat it reads arrives around its AR
  // handshake. Each byte may return its old or new value.
  task automatic case_hit_write_same_beat(bit [31:0] base);
    axi_burst b;
    axi_burst r;
    for (int n = 0; n < 14; n++) begin
      bit [31:0] x;
      longint release_at;
      x = base + n * 64;
      send(make_burst(1, x, 2, 4, INCR, 1));
      wait_writes();
      repeat (4) @(posedge clk);
      r = make_burst(0, x + 16, 0, 4, INCR, 2);
      b = make_burst(1, x + 16, 0, 4, INCR, 3);
      b.strb[0] = 16'($urandom()) | 16'h0001;
      release_at = cycle + 4;
      ar_release = release_at;
      w_release = release_at + n / 2 - 3;
      send(b);
      send(r);
      wait_idle();
      if (r.first_valid_cycle - r.ar_cycle > 6)
        fail($sformatf("full hit on line %06h took %0d cycles with a write to its beat %0d cycles from the AR",
                       x >> 6, r.first_valid_cycle - r.ar_cycle, n / 2 - 3));
    end
    ar_release = 0;
    w_release = 0;
  endtask

  // A line is not closed while a DRAM read of another line under the same check-byte line is in
  // progress, so its fill and write come after that read's return. Each pair sits under its own
  // check-byte line, and the cache starts empty, so the pairs fill it in turn.
  task automatic case_close_behind_read(bit [31:0] base);
    axi_burst b;
    for (int k = 0; k < 24; k++)
      write_line(base + k * 512, k % 4);
    wait_writes();
    flush();
    core_reset();
    row_hit_first = 1'b1;
    data_lat_min = 160;
    for (int k = 0; k < 24; k++) begin
      bit [22:0] read_line_addr;
      bit [22:0] closed_line;
      read_line_addr = 23'((base + k * 512) >> 6);
      closed_line = read_line_addr + 23'd1;
      read_line(base + k * 512, k % 8);
      while (!dram_image.data_read_open(read_line_addr))
        @(posedge clk);
      b = make_burst(1, base + k * 512 + 64, 0, 4, INCR, 1);
      b.strb[0] = 16'h0F0F;
      send(b);
      wait_writes();
      flush();
      wait_reads();
      if (!first_cmd_cycle.exists(closed_line) || !read_end_cycle.exists(read_line_addr))
        fail($sformatf("line %06h or the read of line %06h never reached the scheduler", closed_line, read_line_addr));
      else if (first_cmd_cycle[closed_line] <= read_end_cycle[read_line_addr])
        fail($sformatf("line %06h presented at cycle %0d, before the read of line %06h under the same check-byte line returned at %0d",
                       closed_line, first_cmd_cycle[closed_line], read_line_addr, read_end_cycle[read_line_addr]));
    end
    row_hit_first = 1'b0;
  endtask

  task automatic test_workload();
    longint beats_start;
    int figure;
    bit [31:0] base;
    base = 32'h0010_0000;
    for (int n = 0; n < 2400; n++)
      write_line(base + n * 64, n % 4);
    while (data_beats == 0)
      @(posedge clk);

    // steady window after a warm-up of 1,000 cycles
    repeat (1000) @(posedge clk);
    beats_start = data_beats;
    repeat (9000) @(posedge clk);
    figure = int'((data_beats - beats_start) * 1000 / 9000);
    if (aw_q.size() == 0 && w_q.size() == 0)
      fail("the write stream ran dry inside the measurement window");
    $display("FIGURE write_beats_per_kcycle %0d", figure);
    if (figure < 888)
      fail($sformatf("full-line writes reached %0d data beats per 1,000 cycles, below 888", figure));

    wait_writes();
    for (int n = 0; n < 64; n++)
      read_line(base + $urandom_range(2399) * 64, n % 8);
    wait_reads();
    end_checks(1);
  endtask

  task automatic measured_read(axi_burst b);
    wait_idle();
    track_latency = 1'b1;
    send(b);
    wait_reads();
    track_latency = 1'b0;
  endtask

  task automatic test_read_hit();
    bit [31:0] a;
    axi_burst b;
    a = 32'h0200_0000;

    // open entries
    send(make_burst(1, a, 0));
    wait_writes();
    measured_read(make_burst(0, a, 0, 4, INCR, 1));
    measured_read(make_burst(0, a + 4, 0, 2, INCR, 2));
    send(make_burst(1, a + 64, 1));
    wait_writes();
    measured_read(make_burst(0, a + 64, 1, 4, INCR, 3));
    measured_read(make_burst(0, a + 80, 0, 4, INCR, 3));

    // closed entries held by the scheduler
    cmd_hold = 1'b1;
    write_line(a + 128);
    wait_writes();
    measured_read(make_burst(0, a + 128, 3, 4, INCR, 4));
    measured_read(make_burst(0, a + 160, 0, 4, INCR, 5));
    measured_read(make_burst(0, a + 160, 3, 4, WRAP, 6));
    cmd_hold = 1'b0;

    // closed entries while their data goes out
    sch_wready_pct = 0;
    write_line(a + 192);
    wait_writes();
    measured_read(make_burst(0, a + 192, 3, 4, INCR, 7));
    sch_wready_pct = 100;

    // a read in the cycle after B
    ar_after_b = 1'b1;
    for (int n = 0; n < 4; n++) begin
      track_latency = 1'b1;
      write_line(a + 256 + n * 64, n);
      read_line(a + 256 + n * 64, n);
      wait_idle();
      track_latency = 1'b0;
    end
    ar_after_b = 1'b0;
    $display("FIGURE read_hit_latency_cycles %0d", max_latency);
    if (max_latency > 6)
      fail($sformatf("a full hit took %0d cycles to its first beat, more than 6", max_latency));

    // full hits with RREADY low past the idle timeout and a flush
    reg_write(REG_EVICT, {16'd16, 10'd0, 6'd8});
    send(make_burst(1, a + 1024, 0));
    write_line(a + 1088);
    wait_writes();
    r_hold = 1'b1;
    send(make_burst(0, a + 1024, 0, 4, INCR, 9));
    send(make_burst(0, a + 1088, 3, 4, INCR, 10));
    repeat (200) @(posedge clk);
    flush();
    for (int n = 0; n < 80; n++) begin
      b = make_burst(1, a + 4096 + n * 64 + 16 * $urandom_range(3), 0);
      b.strb[0] = 16'h0FF0;
      send(b);
    end
    send(make_burst(1, a + 1024, 0));
    wait_writes();
    flush();
    repeat (100) @(posedge clk);
    r_hold = 1'b0;
    wait_reads();
    reg_write(REG_EVICT, 32'h0040_0008);
    case_line_reuse(32'h0210_0000);
    case_line_reuse_full(32'h0214_0000);
    case_read_after_send(32'h0220_0000);
    case_hit_write_same_beat(32'h0230_0000);
    end_checks(1);
  endtask

  task automatic test_partial_rmw();
    bit [31:0] p;
    bit [31:0] q;
    bit [31:0] y;
    axi_burst b;
    p = 32'h0300_0000;
    q = 32'h0308_0000;

    // old data in DRAM, then partial writes into entries that held full lines
    for (int n = 0; n < 72; n++)
      write_line(p + n * 64, n % 4);
    wait_writes();
    flush();
    for (int n = 0; n < 72; n++)
      write_line(q + n * 64, n % 4);
    wait_writes();
    for (int n = 0; n < 72; n++) begin
      b = make_burst(1, p + n * 64 + 16 * $urandom_range(3), 0, 4, INCR, n % 4);
      b.strb[0] = 16'($urandom()) | 16'h0001;
      b.strb[0][15] = 1'b0;
      send(b);
      if (n % 3 == 0)
        read_line(p + n * 64, 5);
    end
    wait_idle();
    flush();
    check_dram();

    // single-beat writes to rows r, s, r in consecutive cycles
    for (int n = 0; n < 8; n++) begin
      bit [31:0] x;
      x = p + 32'h4000 + n * 64;
      b = make_burst(1, x, 0);
      b.strb[0] = 16'h00FF;
      send(b);
      b = make_burst(1, x + (n % 2 ? 16 : 0), 0);
      b.strb[0] = 16'h0F0F;
      send(b);
      b = make_burst(1, x, 0);
      b.strb[0] = 16'hFF00;
      send(b);
      b = make_burst(1, x + 48, 0);
      b.strb[0] = 16'h8001;
      send(b);
      wait_writes();
      read_line(x, 6);
    end
    wait_idle();
    flush();
    check_dram();

    // double errors under a read-modify-write
    y = 32'h0310_0000;
    write_line(y);
    wait_writes();
    flush();
    reg_write(REG_ERR_CLEAR, 1);
    inject_data_flip(y[28:6], 2 * 64 + 3);
    inject_data_flip(y[28:6], 2 * 64 + 40);
    inject_data_flip(y[28:6], 5 * 64 + 1);
    inject_data_flip(y[28:6], 5 * 64 + 60);
    send(make_burst(1, y + 16, 0, 0));
    send(make_burst(1, y + 40, 0, 3));
    wait_writes();
    flush();
    expect_counts(0, 0, 1, 0);
    reg_expect(REG_ERR_ADDR, {1'b1, 5'd0, 3'd2, y[28:6]}, 32'h83FF_FFFF);
    reg_expect(REG_ERR_INFO, 32'h0000_0200, 32'h0000_0F00);
    read_line(y, 11);
    wait_reads();
    expect_counts(0, 1, 1, 0);
    send(make_burst(1, y + 17, 0, 0));
    wait_writes();
    flush();
    read_line(y, 11);
    wait_reads();
    expect_counts(0, 2, 2, 0);
    send(make_burst(1, y + 16, 0, 3));
    wait_writes();
    flush();
    read_line(y, 11);
    wait_reads();
    expect_counts(0, 2, 2, 0);
    reg_write(REG_ERR_CLEAR, 1);

    // model counterexamples
    case_pipe_clear(32'h0320_0000);
    case_pipe_forward(32'h0321_0000);
    case_pipe_written(32'h0322_0000);
    case_zero_strobe(32'h0330_0000);
    case_rmw_echo(32'h0340_0000);
    end_checks(1);
  endtask

  task automatic test_evict_reads();
    bit [31:0] e;
    bit [31:0] g;
    axi_burst b;
    e = 32'h0400_0000;
    cmd_ready_pct = 70;
    sch_wready_pct = 80;
    lat_min = 2;
    lat_max = 40;
    reg_write(REG_EVICT, {16'd24, 10'd0, 6'd8});

    // reads at each distance from a write, with RREADY mostly low
    for (int k = 0; k < 40; k++) begin
      bit [31:0] line;
      line = e + k * 64;
      if (k % 3 == 0)
        write_line(line, k % 4);
      else
        send(burst_maker::pick(1, line, 1, 4, 0));
      r_ready_pct = k % 4 == 0 ? 10 : 60;
      repeat (k % 12) @(posedge clk);
      if (k % 2)
        read_line(line, k % 4);
      else
        send(burst_maker::pick(0, line, 1, 4, 0));
      if (k % 5 == 0) begin
        cmd_hold = 1'b1;
        repeat (30) @(posedge clk);
        send(burst_maker::pick(0, line, 1, 4, 0));
        repeat (30) @(posedge clk);
        cmd_hold = 1'b0;
      end
    end
    wait_idle();

    // partial entry through timeout, held RMW, fill and write
    for (int k = 0; k < 6; k++) begin
      bit [31:0] line;
      line = e + 32'h1000 + k * 64;
      cmd_hold = 1'b1;
      b = make_burst(1, line + 16, 0);
      b.strb[0] = 16'h00F0;
      send(b);
      wait_writes();
      read_line(line, 1);
      repeat (10 + k * 8) @(posedge clk);
      read_line(line, 1);
      send(make_burst(1, line + 32, 0));
      cmd_hold = 1'b0;
      repeat (k * 5) @(posedge clk);
      read_line(line, 2);
      wait_idle();
    end
    r_ready_pct = 100;
    flush();

    // a slow read miss and a full-line write to the same line
    row_hit_first = 1'b1;
    data_lat_min = 150;
    g = e + 32'h2000;
    write_line(g);
    wait_writes();
    flush();
    read_line(g, 3);
    repeat (5) @(posedge clk);
    write_line(g, 3);
    read_line(g, 3);
    wait_idle();

    // 33 reads 512 bytes apart pin more check-byte lines than the cache holds
    for (int n = 0; n < 33; n++)
      write_line(e + 32'h10000 + n * 512);
    wait_writes();
    flush();
    core_reset();
    r_hold = 1'b1;
    for (int n = 0; n < 33; n++)
      read_line(e + 32'h10000 + n * 512, n % 8);
    repeat (300) @(posedge clk);
    r_hold = 1'b0;
    wait_reads();
    row_hit_first = 1'b0;

    // same-ID reads against writes in flight
    for (int n = 0; n < 24; n++) begin
      send(burst_maker::pick(1, e + 32'h3000, 1, 4, 0));
      read_line(e + 32'h3000, 7);
      send(burst_maker::pick(0, e + 32'h3000, 1, 1, 0));
    end
    wait_idle();
    cmd_ready_pct = 100;
    sch_wready_pct = 100;

    // model counterexamples
    case_line_close(32'h0420_0000);
    case_pipe_order(32'h0421_0000);
    case_pipe_order_full(32'h0422_0000);
    case_pipe_release(32'h0423_0000);
    case_release_full_buffer(32'h0424_0000);
    case_line_pin(32'h0430_0000);
    case_close_behind_read(32'h0440_0000);
    end_checks(1);
  endtask

  task automatic test_ecc_errors();
    bit [31:0] c;
    bit [22:0] l[8];
    bit [31:0] value;
    axi_burst b;
    c = 32'h0500_0000;
    for (int n = 0; n < 8; n++) begin
      write_line(c + n * 64);
      l[n] = (c + n * 64) >> 6;
    end
    for (int n = 1; n <= 8; n++)
      write_line(c + n * 512);
    wait_writes();
    flush();

    // the check-byte cache starts empty, so fills bring the flipped check bits in
    core_reset();
    reg_write(REG_ERR_CLEAR, 1);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    inject_data_flip(l[0], 3 * 64 + 17);
    inject_check_flip(l[1], 6, 2);
    inject_data_flip(l[2], 1 * 64 + 4);
    inject_data_flip(l[2], 1 * 64 + 50);
    inject_data_flip(l[3], 7 * 64 + 9);
    inject_check_flip(l[3], 7, 5);
    inject_data_flip(l[4], 0 * 64 + 5);
    inject_data_flip(l[4], 1 * 64 + 5);
    inject_data_flip(l[5], 4 * 64 + 9);
    inject_data_flip(l[6], 2 * 64 + 0);

    read_line(c, 1);
    wait_reads();
    expect_counts(1, 0, 0, 0);
    reg_expect(REG_ERR_ADDR, {1'b1, 5'd0, 3'd3, l[0]}, 32'h83FF_FFFF);
    reg_read(REG_ERR_INFO, value);
    if (value[11:8] != 0 || $countones(value[7:0]) % 2 != 1)
      fail($sformatf("ERR_INFO %08h after a corrected data bit", value));
    reg_expect(REG_IRQ_STATUS, 1);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with CE pending and enabled");

    read_line(c + 64, 1);
    wait_reads();
    expect_counts(2, 0, 0, 0);
    read_line(c + 128, 1);
    wait_reads();
    expect_counts(2, 1, 0, 0);
    read_line(c + 192, 1);
    wait_reads();
    expect_counts(2, 2, 0, 0);
    read_line(c + 256, 1);
    wait_reads();
    expect_counts(4, 2, 0, 0);

    // a corrected word under a read-modify-write
    send(make_burst(1, c + 320, 0, 0));
    wait_writes();
    flush();
    expect_counts(5, 2, 0, 0);
    read_line(c + 320, 2);
    wait_reads();
    expect_counts(5, 2, 0, 0);

    // raw data with checking off
    reg_write(REG_CTRL, 0);
    read_line(c + 384, 2);
    wait_reads();
    expect_counts(5, 2, 0, 0);
    reg_write(REG_CTRL, 1);
    read_line(c + 384, 2);
    wait_reads();
    expect_counts(6, 2, 0, 0);

    // back-to-back check-byte fills
    lat_min = 2;
    lat_max = 2;
    for (int n = 1; n <= 8; n++)
      read_line(c + n * 512, n % 4);
    wait_reads();
    lat_max = 12;
    lat_min = 4;
    expect_counts(6, 2, 0, 0);
    reg_expect(REG_IRQ_STATUS, 3);
    reg_write(REG_IRQ_STATUS, 3);
    reg_expect(REG_IRQ_STATUS, 0);
    repeat (8) @(posedge clk);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high after IRQ_STATUS was cleared");
    reg_write(REG_ERR_CLEAR, 1);
    expect_counts(0, 0, 0, 0);
    reg_expect(REG_ERR_ADDR, 0, 32'h8000_0000);
    check_dram();
    case_line_fill(32'h0510_0000);
    case_count_bound(32'h0520_0000);
    case_every_bit(32'h0530_0000);
    end_checks(1);
  endtask

  task automatic test_alloc();
    bit [31:0] a;
    axi_burst b;
    a = 32'h0600_0000;

    // single beats to new lines from an empty buffer
    for (int n = 0; n < 40; n++)
      send(make_burst(1, a + n * 64 + 16 * (n % 4), 0, 4, INCR, n % 4));
    wait_writes();
    for (int n = 0; n < 40; n++)
      read_line(a + n * 64, n % 8);
    wait_reads();
    for (int n = 0; n < 40; n++) begin
      b = make_burst(1, a + 32'h1000 + n * 64 + 16 * (n % 4), 0, 4, INCR, n % 4);
      b.strb[0] = 16'($urandom()) | 16'h8000;
      send(b);
    end
    wait_writes();

    // more lines than entries while the scheduler holds its commands
    cmd_hold = 1'b1;
    for (int n = 0; n < 100; n++) begin
      b = make_burst(1, a + 32'h2000 + n * 64, 0, 4, INCR, n % 4);
      b.strb[0] = 16'h3C3C;
      send(b);
    end
    repeat (300) @(posedge clk);
    cmd_hold = 1'b0;
    wait_writes();
    for (int n = 0; n < 100; n += 7)
      read_line(a + 32'h2000 + n * 64, 3);
    wait_reads();

    // writes and reads of the same rows
    for (int n = 0; n < 150; n++) begin
      b = make_burst(1, a + 32'h8000 + 16 * (n % 4), 0);
      b.strb[0] = 16'($urandom()) | 16'h0100;
      send(b);
      send(make_burst(0, a + 32'h8000 + 16 * ((n + 1) % 4), $urandom_range(1), 4, INCR, n % 2));
      if (n % 16 == 0)
        write_line(a + 32'h8000, 2);
      while (aw_q.size() + ar_q.size() > 6)
        @(posedge clk);
    end
    wait_idle();

    // model counterexamples
    case_pipe_choice(32'h0620_0000);
    case_idle_order(32'h0630_0000);
    end_checks(1);
  endtask

  task automatic test_csr();
    bit [31:0] value;
    bit [1:0] resp;
    bit [31:0] t;
    int evicted;

    // reset values
    reg_expect(REG_ID, 32'h5743_0100);
    reg_expect(REG_CTRL, 32'h0000_0001);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_EVICT, 32'h0040_0008);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_CE_COUNT, 0);
    reg_expect(REG_UE_COUNT, 0);
    reg_expect(REG_POISON_COUNT, 0);
    reg_expect(REG_STRAY_COUNT, 0);
    reg_expect(REG_ERR_ADDR, 0);
    reg_expect(REG_ERR_INFO, 0);

    // address bits, strobes and channel order
    csr_read(REG_EVICT | 12'h3, value, resp);
    if (value != 32'h0040_0008 || resp != OKAY)
      fail($sformatf("EVICT at offset +3 reads %08h resp %0d", value, resp));
    csr_write(REG_EVICT, 32'h0123_0010, resp, 4'b0001, 1);
    reg_expect(REG_EVICT, 32'h0040_0010);
    csr_write(REG_EVICT, 32'h0020_0000, resp, 4'b0100, 2);
    reg_expect(REG_EVICT, 32'h0020_0010);
    csr_write(REG_EVICT, 32'hFFFF_FFFF, resp, 4'b1111, 0);
    reg_expect(REG_EVICT, 32'hFFFF_003F);
    reg_write(REG_EVICT, 32'h0040_0008);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'hF);
    reg_write(REG_IRQ_ENABLE, 0);
    csr_read(12'h100, value, resp);
    if (value != 0 || resp != SLVERR)
      fail($sformatf("unmapped read gives %08h resp %0d", value, resp));
    csr_write(12'h100, 32'h1234_5678, resp);
    if (resp != SLVERR)
      fail($sformatf("unmapped write answered %0d", resp));
    csr_write(REG_ID, 0, resp);
    if (resp != OKAY)
      fail($sformatf("write to the read-only ID answered %0d", resp));
    reg_expect(REG_ID, 32'h5743_0100);

    // idle timeout off, then short
    t = 32'h0700_0000;
    reg_write(REG_EVICT, {16'd0, 10'd0, 6'd8});
    send(make_burst(1, t, 0, 2));
    wait_writes();
    repeat (400) @(posedge clk);
    if (last_cmd_cycle.exists(t[28:6]))
      fail("an entry was closed with the idle timeout off and the buffer nearly empty");
    reg_write(REG_EVICT, {16'd20, 10'd0, 6'd8});
    repeat (100) @(posedge clk);
    if (!last_cmd_cycle.exists(t[28:6]))
      fail("an idle entry was not closed after IDLE_TIMEOUT");
    begin
      longint answered;
      send(make_burst(1, t + 64, 0, 2));
      wait_writes();
      answered = cycle;
      repeat (120) @(posedge clk);
      if (!last_cmd_cycle.exists(t[28:6] + 1))
        fail("an idle entry was not closed within 120 cycles of a 20-cycle IDLE_TIMEOUT");
      else if (last_cmd_cycle[t[28:6] + 1] < answered + 20 - 8)
        fail($sformatf("an entry was closed %0d cycles after its write with IDLE_TIMEOUT 20",
                       last_cmd_cycle[t[28:6] + 1] - answered));
    end

    // low-water mark with the timeout off
    reg_write(REG_EVICT, {16'd0, 10'd0, 6'(wcb_pkg::WB_LINES - 4)});
    for (int n = 0; n < 10; n++)
      send(make_burst(1, t + 32'h1000 + n * 64, 0, 1));
    wait_writes();
    repeat (300) @(posedge clk);
    evicted = 0;
    for (int n = 0; n < 10; n++)
      if (last_cmd_cycle.exists(t[28:6] + 64 + n))
        evicted++;
    if (evicted < 6)
      fail($sformatf("%0d of 10 open entries closed with LOW_WATER = entries - 4", evicted));

    // flush stays busy while the scheduler holds commands
    reg_write(REG_EVICT, {16'd0, 10'd0, 6'd0});
    for (int n = 0; n < 4; n++)
      send(make_burst(1, t + 32'h2000 + n * 64, 0, 0));
    wait_writes();
    cmd_hold = 1'b1;
    begin
      int unsigned request;
      csr_write(REG_CTRL, 32'h0000_0101, resp, 4'b0001);
      repeat (40) @(posedge clk);
      reg_expect(REG_STATUS, 0);
      request = model.done_seq;
      reg_write(REG_CTRL, 32'h0000_0101);
      repeat (40) @(posedge clk);
      reg_expect(REG_STATUS, 1);
      reg_expect(REG_CTRL, 1);
      reg_write(REG_CTRL, 32'h0000_0101);
      reg_expect(REG_STATUS, 1);
      cmd_hold = 1'b0;
      repeat (400) @(posedge clk);
      reg_expect(REG_STATUS, 0);
      model.flush_done(request);
    end
    check_dram();
    reg_write(REG_EVICT, 32'h0040_0008);

    // interrupt and error log
    reg_write(REG_IRQ_ENABLE, 32'h8);
    send_stray(7'd33);
    expect_counts(0, 0, 0, 1);
    reg_expect(REG_IRQ_STATUS, 32'h8);
    reg_expect(REG_ERR_ADDR, 32'h8000_0000, 32'h8000_0000);
    reg_expect(REG_ERR_INFO, {13'd0, 7'd33, 4'd3, 8'd0}, 32'h0007_FF00);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with STRAY pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_expect(REG_IRQ_STATUS, 0);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high after its status bit was cleared");
    send_stray(7'd80);
    send_stray(7'd100);
    expect_counts(0, 0, 0, 3);
    reg_expect(REG_ERR_INFO, {13'd0, 7'd33, 4'd3, 8'd0}, 32'h0007_FF00);
    reg_expect(REG_IRQ_STATUS, 32'h8);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low after a second STRAY");
    reg_write(REG_IRQ_ENABLE, 0);
    repeat (8) @(posedge clk);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high with every source disabled");
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_write(REG_ERR_CLEAR, 1);
    expect_counts(0, 0, 0, 0);
    reg_expect(REG_ERR_ADDR, 0, 32'h8000_0000);

    // stray on a data tag right after that tag's own return
    begin
      int waited;
      read_line(t + 32'h2000, 4);
      waited = 0;
      while (ret_cur == null || ret_cur.stray || ret_cur.tag >= 64) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("no data read return came for the stray test");
          break;
        end
      end
      if (ret_cur != null)
        send_stray(ret_cur.tag);
      wait_reads();
      expect_counts(0, 0, 0, 1);
      reg_expect(REG_ERR_INFO, {13'd0, 7'd0, 4'd3, 8'd0}, 32'h0000_0F00);
      reg_write(REG_ERR_CLEAR, 1);
    end

    // ERR_CLEAR swept across the collection of one stray return
    begin
      int seen_one;
      int seen_zero;
      seen_one = 0;
      seen_zero = 0;
      for (int offset = 0; offset < 40; offset++) begin
        longint ended;
        int count;
        ended = returns_ended;
        send_stray(7'(81 + offset));
        while (returns_ended == ended)
          @(posedge clk);
        while (cycle < return_end_cycle + offset)
          @(posedge clk);
        reg_write(REG_ERR_CLEAR, 1);
        repeat (48) @(posedge clk);
        read_count(REG_STRAY_COUNT, count);
        reg_read(REG_ERR_ADDR, value);
        if (count > 1 || value[31] != (count == 1))
          fail($sformatf("ERR_CLEAR %0d cycles after a stray return: STRAY_COUNT %0d, ERR_ADDR.VALID %0d",
                         offset, count, value[31]));
        if (count == 1) begin
          reg_expect(REG_ERR_INFO, {13'd0, 7'(81 + offset), 4'd3, 8'd0}, 32'h0007_FF00);
          seen_one++;
        end else begin
          seen_zero++;
        end
        reg_write(REG_ERR_CLEAR, 1);
      end
      $display("cycle %0d: ERR_CLEAR sweep kept the stray %0d times and cleared it %0d times", cycle, seen_one, seen_zero);
      if (seen_one == 0 || seen_zero == 0)
        fail("the ERR_CLEAR sweep did not reach both sides of the collection");
      reg_write(REG_IRQ_STATUS, 32'hF);
    end
    end_checks(1);
  endtask

  task automatic traffic_batch(int bursts, bit [31:0] base, int lines);
    for (int n = 0; n < bursts; n++)
      send(burst_maker::pick($urandom_range(1), base, lines, 4, 0));
  endtask

  task automatic test_reset_core();
    bit [31:0] r;
    bit [31:0] value;
    int count_before;
    int count_after;
    r = 32'h0800_0000;
    reg_write(REG_EVICT, {16'd40, 10'd0, 6'd6});

    // mid-traffic, with and without a completed flush count_before
    for (int it = 0; it < 6; it++) begin
      if (it % 2 == 0) begin
        traffic_batch(20, r, 16);
        wait_idle();
        flush();
      end
      traffic_batch(30, r, 16);
      repeat ($urandom_range(20, 300)) @(posedge clk);
      core_reset();
      write_line(r + 64 * $urandom_range(15), 1);
      read_line(r + 64 * $urandom_range(15), 2);
      check_core_ready();
      wait_idle();
      read_line(r, 3);
      wait_idle();
    end

    // a flush requested during rst_n changes nothing
    fork
      core_reset(40);
      begin
        bit [1:0] resp;
        repeat (4) @(posedge clk);
        csr_write(REG_CTRL, 32'h0000_0101, resp);
        if (resp != OKAY)
          fail($sformatf("FLUSH write during rst_n answered %0d", resp));
        reg_expect(REG_STATUS, 0);
      end
    join
    reg_expect(REG_EVICT, {16'd40, 10'd0, 6'd6});

    // flushed data survives
    for (int n = 0; n < 8; n++)
      write_line(r + 32'h1000 + n * 64);
    wait_writes();
    flush();
    core_reset();
    for (int n = 0; n < 8; n++)
      read_line(r + 32'h1000 + n * 64, n);
    wait_reads();

    // stray return after a reset
    read_count(REG_STRAY_COUNT, count_before);
    core_reset();
    repeat (6) @(posedge clk);
    send_stray(7'd12);
    repeat (60) @(posedge clk);
    read_count(REG_STRAY_COUNT, count_after);
    if (count_after != count_before + 1)
      fail($sformatf("STRAY_COUNT went from %0d to %0d over one stray return after reset", count_before, count_after));

    // reset in each cycle of the error collection
    for (int k = 0; k < 32; k++) begin
      read_count(REG_STRAY_COUNT, count_before);
      send_stray(7'(k));
      repeat (1 + k) @(posedge clk);
      core_reset();
      send(make_burst(0, r + 64 * k, 0));
      repeat (60) @(posedge clk);
      read_count(REG_STRAY_COUNT, count_after);
      if (count_after != count_before && count_after != count_before + 1)
        fail($sformatf("STRAY_COUNT went from %0d to %0d with rst_n %0d cycles after one stray", count_before, count_after, k));
      wait_idle();
    end
    read_count(REG_STRAY_COUNT, count_before);
    send_stray(7'd90);
    repeat (100) @(posedge clk);
    core_reset();
    repeat (40) @(posedge clk);
    read_count(REG_STRAY_COUNT, count_after);
    if (count_after != count_before + 1)
      fail("a stray return collected before rst_n was lost");

    // flush request and core reset together
    for (int k = 0; k < 12; k++) begin
      traffic_batch(6, r + 32'h2000, 8);
      wait_idle();
      fork
        flush();
        begin
          repeat (k * 3) @(posedge clk);
          core_reset();
        end
      join
      wait_idle();
      traffic_batch(4, r + 32'h2000, 8);
      wait_idle();
    end
    end_checks(0);
  endtask

  task automatic test_reset_cfg();
    bit [31:0] r;
    bit [31:0] value;
    bit [1:0] resp;
    int count;
    int seen_one;
    int seen_zero;
    r = 32'h0900_0000;
    seen_one = 0;
    seen_zero = 0;

    // traffic keeps the core busy through every configuration reset
    background_done = 1'b0;
    fork
      begin
        for (int n = 0; n < 12; n++) begin
          traffic_batch(12, r, 12);
          repeat (200) @(posedge clk);
        end
        background_done = 1'b1;
      end
    join_none

    // reset in each cycle of the error collection
    for (int k = 0; k < 40; k++) begin

      // tags from 81 up are never issued, so the return stays stray under the background reads
      send_stray(7'(81 + k));
      repeat (1 + k) @(posedge clk);
      cfg_reset();
      fork
        check_cfg_ready();
        begin
          csr_read(REG_STRAY_COUNT, value, resp);
          if (value > 1 || resp != OKAY)
            fail($sformatf("STRAY_COUNT %0d resp %0d in the first access after rst_cfg_n", value, resp));
        end
      join
      repeat (60) @(posedge clk);
      read_count(REG_STRAY_COUNT, count);
      reg_read(REG_ERR_ADDR, value);
      if (count > 1)
        fail($sformatf("STRAY_COUNT %0d after rst_cfg_n %0d cycles after one stray", count, k));
      if (value[31] != (count == 1))
        fail($sformatf("ERR_ADDR.VALID=%0d with STRAY_COUNT %0d", value[31], count));
      if (count == 1)
        reg_expect(REG_ERR_INFO, {13'd0, 7'(81 + k), 4'd3, 8'd0}, 32'h0007_FF00);
      if (k == 0 && count != 1)
        fail("a stray return that reached the core during rst_cfg_n was not collected afterwards");
      if (count == 1)
        seen_one++;
      else
        seen_zero++;
    end
    if (seen_zero == 0)
      fail("no stray return was collected before rst_cfg_n over the whole sweep");

    // registers return to their reset values
    reg_write(REG_EVICT, 32'h0011_0022);
    reg_write(REG_IRQ_ENABLE, 32'h5);
    cfg_reset();
    reg_expect(REG_EVICT, 32'h0040_0008);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_CTRL, 1);

    // flush request across the reset
    while (!background_done)
      @(posedge clk);
    wait_idle();
    for (int k = 0; k < 12; k++) begin
      traffic_batch(4, r + 32'h1000, 4);
      wait_writes();
      reg_write(REG_CTRL, 32'h0000_0101);
      repeat (k * 2) @(posedge clk);
      cfg_reset();
      repeat (30) @(posedge clk);
      reg_expect(REG_STATUS, 0);
      wait_idle();
    end
    case_poison_in_reset(32'h0910_0000);
    reg_write(REG_ERR_CLEAR, 1);
    end_checks(1);
  endtask

  task automatic test_reset_both();
    bit [31:0] r;
    bit [31:0] value;
    r = 32'h0A00_0000;
    for (int it = 0; it < 10; it++) begin
      int mode;
      int gap;
      if (it % 3 == 0) begin
        traffic_batch(16, r, 16);
        wait_idle();
        flush();
      end
      traffic_batch(30, r, 16);
      send_stray(7'(81 + it));
      repeat ($urandom_range(10, 250)) @(posedge clk);
      mode = it % 4;
      gap = $urandom_range(1, 12);
      fork
        begin
          if (mode == 2)
            repeat (gap) @(posedge clk);
          core_reset();
        end
        begin
          if (mode == 1)
            repeat (gap) @(posedge clk);
          if (mode == 3)
            repeat (gap) @(posedge clk);
          cfg_reset(mode == 3 ? 16 + gap : 16);
        end
      join
      write_line(r + 64 * $urandom_range(15), 1);
      read_line(r + 64 * $urandom_range(15), 2);
      reg_expect(REG_ID, 32'h5743_0100);
      reg_expect(REG_EVICT, 32'h0040_0008);
      wait_idle();
    end
    end_checks(0);
  endtask

  task automatic test_random();
    bit [31:0] base;
    base = 32'h0B00_0000 + seed * 32'h0010_0000;
    for (int phase = 0; phase < 6; phase++) begin
      aw_gap_pct = $urandom_range(30);
      w_gap_pct = $urandom_range(30);
      ar_gap_pct = $urandom_range(30);
      b_ready_pct = $urandom_range(50, 100);
      r_ready_pct = $urandom_range(30, 100);
      cmd_ready_pct = $urandom_range(40, 100);
      sch_wready_pct = $urandom_range(50, 100);
      lat_min = $urandom_range(2, 10);
      lat_max = lat_min + $urandom_range(50);
      reg_write(REG_EVICT, {16'($urandom_range(8, 128)), 10'd0, 6'($urandom_range(1, 16))});
      fork
        random_traffic(70, base, 20, 4, 50, 1, 8);
        begin
          if (phase % 2) begin
            repeat ($urandom_range(50, 400)) @(posedge clk);
            flush();
          end
        end
      join
    end
    aw_gap_pct = 0;
    w_gap_pct = 0;
    ar_gap_pct = 0;
    b_ready_pct = 100;
    r_ready_pct = 100;
    cmd_ready_pct = 100;
    sch_wready_pct = 100;
    end_checks(1);
  endtask

  bit starve_reading;

  // A partial line waits for its close while reads of the other seven lines under its check-byte
  // line go to DRAM back to back, so that line always has a read pin. The flush and the close
  // must still finish within their bounds. Reads go on for twice the flush bound, or until the
  // flush completes, and the figures are measured from the FLUSH write.
  task automatic test_starve();
    int flush_bound;
    int close_bound;
    bit [31:0] region;
    bit [22:0] waiting;
    bit [31:0] status;
    int unsigned request;
    int resets;
    longint start;
    longint closed;
    longint done;
    longint reads_before;
    longint reads_stopped;
    axi_burst b;
    if (!$value$plusargs("flush_bound=%d", flush_bound))
      flush_bound = 2000;
    if (!$value$plusargs("close_bound=%d", close_bound))
      close_bound = 2000;
    region = 32'h0C00_0000;
    waiting = region[28:6];

    for (int n = 0; n < 8; n++)
      write_line(region + n * 64, n % 4);
    wait_writes();
    flush();

    // the timeout and low-water mark are off, so only the flush closes the partial line
    reg_write(REG_EVICT, 0);
    b = make_burst(1, region + 16, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    wait_writes();

    lat_min = 8;
    lat_max = 24;
    starve_reading = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (starve_reading) begin
          if (ar_q.size() < 2) begin
            read_line(region + 64 * (1 + n % 7), n % 4);
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    repeat (200) @(posedge clk);

    reads_before = reads_answered;
    request = model.done_seq;
    resets = core_resets + cfg_resets;
    rmw_cmd_cycle.delete(waiting);
    start = cycle;
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, model.ecc_check});
    done = -1;
    reads_stopped = -1;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        done = cycle;
      if (starve_reading && cycle - start >= 2 * flush_bound) begin
        starve_reading = 1'b0;
        reads_stopped = cycle;
      end
    end while (done < 0 && cycle - start < 30000);
    starve_reading = 1'b0;
    closed = rmw_cmd_cycle.exists(waiting) ? rmw_cmd_cycle[waiting] : -1;
    $display("cycle %0d: %0d reads answered after the FLUSH write, reads stopped at %0d cycles, fill of the partial line at %0d cycles, FLUSH_BUSY clear at %0d cycles",
             cycle, reads_answered - reads_before, reads_stopped < 0 ? -1 : reads_stopped - start,
             closed < 0 ? -1 : closed - start, done < 0 ? -1 : done - start);
    if (closed >= 0)
      $display("FIGURE close_cycles_under_region_reads %0d", closed - start);
    if (done >= 0)
      $display("FIGURE flush_cycles_under_region_reads %0d", done - start);
    if (closed < 0 || closed - start > close_bound)
      fail($sformatf("the partial line under steady reads was not closed within %0d cycles of the FLUSH write", close_bound));
    if (done < 0 || done - start > flush_bound)
      fail($sformatf("FLUSH_BUSY did not clear within %0d cycles of the FLUSH write under steady reads", flush_bound));
    if (resets == core_resets + cfg_resets)
      model.flush_done(request);

    wait_reads();
    lat_min = 4;
    lat_max = 12;
    check_dram();
    for (int n = 0; n < 8; n++)
      read_line(region + n * 64, n % 4);
    wait_reads();
    reg_write(REG_EVICT, 32'h0040_0008);
    end_checks(1);
  endtask

  bit hold_reading;
  bit hold_timing;

  // A partial line waits for its close under a flush while reads of the other seven lines under its
  // check-byte line keep it pinned. Once no read of that region has reached the scheduler for 32
  // cycles the reads are held, and single-beat partial writes to the waiting line then stream for
  // 2,000 cycles beside reads of the held region and of a second region. A write refusal ends the
  // hold, so every read must finish within read_bound cycles of its send or of the start of the
  // stream. The 480 of design.json covers the 260-cycle DRAM latency of reads looked up before the
  // stream, one 64-cycle wait before a new hold can start, and about 150 cycles of queued returns
  // and read pipeline.
  task automatic test_hold_writes();
    int read_bound;
    bit [31:0] region;
    bit [31:0] other;
    bit [22:0] waiting;
    bit [31:0] status;
    int unsigned request;
    int resets;
    longint start;
    longint last_region_cmd;
    longint held;
    longint streaming;
    longint reads_before;
    longint writes_before;
    longint done;
    axi_burst b;
    if (!$value$plusargs("read_bound=%d", read_bound))
      read_bound = 480;
    region = 32'h0D00_0000;
    other = 32'h0D01_0000;
    waiting = region[28:6];

    for (int n = 0; n < 8; n++) begin
      write_line(region + n * 64, n % 4);
      write_line(other + n * 64, n % 4);
    end
    wait_writes();
    flush();

    // the timeout and low-water mark are off, so only the flush closes the partial line
    reg_write(REG_EVICT, 0);
    b = make_burst(1, region + 16, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    wait_writes();

    // Long DRAM latency keeps the reads that were looked up before the hold outstanding, so the
    // entry is still open when the hold is seen.
    lat_min = 200;
    lat_max = 260;
    hold_reading = 1'b1;
    hold_timing = 1'b0;
    fork
      begin
        int n;
        axi_burst r;
        n = 0;
        while (hold_reading) begin
          if (ar_q.size() < 2) begin
            if (hold_timing && n % 2)
              r = make_burst(0, other + 64 * ((n / 2) % 8), 3, 4, INCR, 4 + n % 4);
            else
              r = make_burst(0, region + 64 * (1 + (n / 2) % 7), 3, 4, INCR, n % 4);
            r.sent_cycle = cycle;
            send(r);
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    repeat (200) @(posedge clk);

    request = model.done_seq;
    resets = core_resets + cfg_resets;
    rmw_cmd_cycle.delete(waiting);
    start = cycle;
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, model.ecc_check});

    // hold seen at the scheduler
    held = -1;
    while (held < 0 && cycle - start < 3000) begin
      @(posedge clk);
      last_region_cmd = 0;
      for (int n = 1; n < 8; n++)
        if (last_cmd_cycle.exists(waiting + n) && last_cmd_cycle[waiting + n] > last_region_cmd)
          last_region_cmd = last_cmd_cycle[waiting + n];
      if (last_region_cmd > start && cycle - last_region_cmd >= 32)
        held = cycle;
    end
    if (held < 0 || rmw_cmd_cycle.exists(waiting)) begin
      fail($sformatf("reads of the waiting region were not held with the partial line still open (hold at %0d, fill at %0d)",
                     held < 0 ? -1 : held - start, rmw_cmd_cycle.exists(waiting) ? rmw_cmd_cycle[waiting] - start : -1));
      hold_reading = 1'b0;
      wait_idle();
      end_checks(1);
      return;
    end

    // write stream
    lat_min = 8;
    lat_max = 24;
    longest_read = 0;
    reads_before = reads_answered;
    writes_before = writes_answered;
    hold_timing = 1'b1;
    streaming = cycle;
    timed_from = cycle;
    while (cycle - streaming < 2000) begin
      if (aw_q.size() < 2) begin
        axi_burst w;
        w = make_burst(1, region + 16 * $urandom_range(3), 0, 4, INCR, 8 + $urandom_range(3));
        w.strb[0] = 16'($urandom_range(1, 16'hFFFE));
        send(w);
      end
      @(posedge clk);
    end
    hold_reading = 1'b0;
    $display("cycle %0d: hold seen %0d cycles after the FLUSH write, %0d writes and %0d reads answered in %0d cycles of writes, longest read %0d cycles",
             cycle, held - start, writes_answered - writes_before, reads_answered - reads_before,
             cycle - streaming, longest_read);

    wait_writes();
    wait_reads();
    if (longest_read > read_bound)
      fail($sformatf("a read took %0d cycles, more than %0d, while writes to the waiting line went on",
                     longest_read, read_bound));
    hold_timing = 1'b0;
    timed_from = 0;
    done = -1;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        done = cycle;
    end while (done < 0 && cycle - streaming < 30000);
    if (done < 0)
      fail("FLUSH_BUSY did not clear after the write stream");
    else if (resets == core_resets + cfg_resets)
      model.flush_done(request);

    lat_min = 4;
    lat_max = 12;
    check_dram();
    for (int n = 0; n < 8; n++) begin
      read_line(region + n * 64, n % 4);
      read_line(other + n * 64, n % 4);
    end
    wait_reads();
    reg_write(REG_EVICT, 32'h0040_0008);
    end_checks(1);
  endtask

  task automatic drain_writes();
    int waited;
    wait_writes();
    waited = 0;
    while (sch_cmd_valid || sch_wvalid || dram_image.wdata_q.size() > 0) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("line writes still queued 2,000 cycles after the last B");
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Each of the 32 check-byte lines takes a slot of an empty cache, and a partial line under each
  // is then closed by the idle timeout alone. The fill of that line must follow its B within
  // 1.5 x IDLE_TIMEOUT + 3 cycles, plus CLOSE_TO_FILL for the step from the close to the command.
  localparam int CLOSE_TO_FILL = 8;

  task automatic case_close_every_slot(bit [31:0] base);
    int timeout;
    int limit;
    axi_burst b;
    timeout = 64;
    limit = 3 * timeout / 2 + 3 + CLOSE_TO_FILL;
    flush();
    core_reset();
    for (int k = 0; k < 32; k++)
      for (int n = 0; n < 3; n++)
        write_line(base + k * 512 + n * 64, k % 4);
    drain_writes();
    flush();

    reg_write(REG_EVICT, {16'(timeout), 10'd0, 6'd0});
    for (int n = 1; n < 3; n++) begin
      for (int k = 0; k < 32; k++) begin
        bit [31:0] x;
        bit [22:0] line;
        longint answered;
        x = base + k * 512 + n * 64;
        line = x[28:6];
        rmw_cmd_cycle.delete(line);
        b = make_burst(1, x + 16 * (k % 4), 0, 4, INCR, k % 4);
        b.strb[0] = 16'h3C3C;
        send(b);
        wait_writes();
        answered = cycle;
        while (!rmw_cmd_cycle.exists(line) && cycle < answered + 4 * limit)
          @(posedge clk);
        if (!rmw_cmd_cycle.exists(line))
          fail($sformatf("partial line %06h not closed %0d cycles after its B with IDLE_TIMEOUT %0d", line, 4 * limit, timeout));
        else if (rmw_cmd_cycle[line] - answered > limit)
          fail($sformatf("partial line %06h closed by IDLE_TIMEOUT %0d had its fill %0d cycles after its B, more than %0d",
                         line, timeout, rmw_cmd_cycle[line] - answered, limit));
        else if (rmw_cmd_cycle[line] - answered < timeout - 4)
          fail($sformatf("partial line %06h closed %0d cycles after its B with IDLE_TIMEOUT %0d", line,
                         rmw_cmd_cycle[line] - answered, timeout));
        drain_writes();
      end
    end
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();
  endtask

  // The cache is filled in slot order with 31 dirty check-byte lines and one clean line, in slot
  // j. A read that needs a new check-byte line must replace the clean line, so no write-back may
  // be presented before its fill.
  task automatic case_victim_every_slot(bit [31:0] base);
    bit [31:0] fresh;
    fresh = base + 32 * 512;
    for (int k = 0; k < 32; k++)
      write_line(base + k * 512, k % 4);
    drain_writes();
    flush();
    for (int j = 0; j < 32; j++) begin
      longint writebacks;
      longint fills;
      int waited;
      core_reset();
      for (int k = 0; k < j; k++)
        write_line(base + k * 512 + 64, k % 4);
      drain_writes();
      read_line(base + j * 512, 1);
      wait_reads();
      for (int k = j + 1; k < 32; k++)
        write_line(base + k * 512 + 64, k % 4);
      drain_writes();

      writebacks = ecc_writebacks;
      fills = ecc_fills;
      read_line(fresh, 2);
      waited = 0;
      while (ecc_fills == fills && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (ecc_fills == fills)
        fail($sformatf("no check-byte fill for a read of a new check-byte line with slot %0d clean", j));
      else if (ecc_writebacks != writebacks)
        fail($sformatf("a check-byte line was written back to make room while slot %0d held a clean unpinned line", j));
      wait_reads();
      flush();
    end
    check_dram();
  endtask

  task automatic test_ecc_slots();
    case_close_every_slot(32'h0D00_0000);
    case_victim_every_slot(32'h0D10_0000);
    end_checks(1);
  endtask

  // With 63 lines held the full hit takes the last line and the two-beat read starts from the full
  // hit's line once it is freed. Its second line then waits for a line that only the held misses
  // can free, and they are sent only after the two-beat read ends. Every read must still return
  // once DRAM has answered.
  task automatic test_read_buffer_full();
    bit [31:0] base;
    base = 32'h0250_0000;
    full_buffer_setup(base, base + 32'h0001_0000, 1);
    full_buffer_reads(base, base + 32'h0001_0000, wcb_pkg::RB_LINES - 1, 0);
    wait_reads(3000);
    reg_write(REG_EVICT, 32'h0040_0008);
    end_checks(1);
  endtask

  // Below the low-water mark a line idle two ticks closes ahead of seven lines idle one tick.
  // Fifteen full lines closed while the scheduler takes no command leave room in the hazard
  // table for one more close, so only the first choice is seen. The free-entry choice moves on
  // every cycle from the core reset, so starting the writes one cycle later each round moves
  // every line one entry on, and the waiting line sits in each of the 40 entries once.
  task automatic case_low_water_every_entry(bit [31:0] base);
    bit [31:0] young;
    bit [31:0] x;
    int low_water;
    axi_burst b;
    young = base + 32'h1000;
    x = young + 7 * 64;
    low_water = wcb_pkg::WB_LINES - 15 - 8 + 1;
    reg_write(REG_EVICT, 0);
    for (int shift = 0; shift < wcb_pkg::WB_LINES; shift++) begin
      int first;
      bit found;
      string closed;
      wait_idle();
      flush();
      core_reset();
      repeat (8 + shift) @(posedge clk);

      cmd_hold = 1'b1;
      for (int n = 0; n < 15; n++)
        write_line(base + n * 64, n % 4);
      for (int n = 0; n < 8; n++) begin
        b = make_burst(1, young + n * 64, 0, 4, INCR, n % 4);
        b.strb[0] = 16'h00FF;
        send(b);
      end
      wait_writes();
      repeat (60) @(posedge clk);

      // x idle two ticks, the others one
      idle_window(64);
      for (int n = 0; n < 7; n++) begin
        b = make_burst(1, young + n * 64, 0, 4, INCR, n % 4);
        b.strb[0] = 16'h0F00;
        send(b);
      end
      wait_writes();
      idle_window(64);

      first = rmw_lines.size();
      reg_write(REG_EVICT, low_water);
      repeat (60) @(posedge clk);
      reg_write(REG_EVICT, 0);
      repeat (20) @(posedge clk);
      cmd_hold = 1'b0;
      drain_writes();

      found = 1'b0;
      closed = "";
      for (int k = first; k < rmw_lines.size(); k++) begin
        closed = {closed, $sformatf(" %06h", rmw_lines[k])};
        if (rmw_lines[k] == x[28:6])
          found = 1'b1;
      end
      if (!found)
        fail($sformatf("low_water_every_entry: round %0d, line %06h idle two ticks was not closed first below the low-water mark (closed:%s)",
                       shift, x[28:6], closed == "" ? " none" : closed));
    end
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();
  endtask

  // A full hit whose AR handshake comes before the cycle of the line's last data beat is served
  // from the closed entry, and one in that cycle or later waits and reads DRAM. Two reads follow
  // each other around that cycle. Each round starts its line one cycle later after a core reset,
  // which puts it in each of the 40 entries once.
  task automatic case_send_every_entry(bit [31:0] base);
    for (int shift = 0; shift < wcb_pkg::WB_LINES; shift++) begin
      bit [31:0] x;
      bit [22:0] line;
      axi_burst early;
      axi_burst late;
      int reads;
      int expected;
      int seen;
      int waited;
      longint release_at;
      x = base + shift * 64;
      line = x[28:6];
      wait_idle();
      flush();
      core_reset();
      repeat (8 + shift) @(posedge clk);

      hold_wlast = 1'b1;
      wlast_release = longint'(1) << 62;
      ar_release = longint'(1) << 62;
      write_line(x, shift % 4);
      waited = 0;
      while (!(dram_image.wdata_q.size() > 0 && dram_image.wdata_q[0].addr == line &&
               dram_image.wdata_q[0].beats == 3 && sch_wvalid)) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("send_every_entry: last data beat of line %06h not presented", line));
          break;
        end
      end
      wait_writes();

      reads = data_reads.exists(line) ? data_reads[line] : 0;
      early = make_burst(0, x, 3, 4, INCR, 5);
      late = make_burst(0, x, 3, 4, INCR, 6);
      release_at = cycle + 2;
      ar_release = release_at;
      wlast_release = release_at + 1;
      send(early);
      send(late);
      wait_reads();
      waited = 0;
      while (!wlast_cycle.exists(line) || wlast_cycle[line] < release_at) begin
        @(posedge clk);
        if (++waited > 500) begin
          fail($sformatf("send_every_entry: last data beat of line %06h not taken", line));
          break;
        end
      end
      hold_wlast = 1'b0;
      ar_release = 0;
      wlast_release = 0;

      expected = int'(early.ar_cycle >= wlast_cycle[line]) + int'(late.ar_cycle >= wlast_cycle[line]);
      seen = (data_reads.exists(line) ? data_reads[line] : 0) - reads;
      if (seen != expected)
        fail($sformatf("send_every_entry: round %0d, reads of line %06h with AR at cycles %0d and %0d, last data beat at %0d, made %0d DRAM reads, expected %0d",
                       shift, line, early.ar_cycle, late.ar_cycle, wlast_cycle[line], seen, expected));
    end
    flush();
    check_dram();
  endtask

  // A read that visits 32 lines starts once the read buffer holds all of them. Misses with
  // their returns held go ahead of it, so that it takes each of the 16 burst table entries once.
  task automatic case_long_read_every_slot(bit [31:0] base);
    bit [31:0] held;
    held = base + 32'h1000;
    for (int n = 0; n < 32; n++)
      write_line(base + n * 64, n % 4);
    for (int n = 0; n < wcb_pkg::RD_BURSTS; n++)
      write_line(held + n * 64, n % 4);
    wait_writes();
    flush();
    for (int ahead = 0; ahead < wcb_pkg::RD_BURSTS; ahead++) begin
      longint issued;
      bit done;
      wait_reads();
      data_return_release = longint'(1) << 62;
      issued = data_read_cmds;
      for (int n = 0; n < ahead; n++)
        send(make_burst(0, held + n * 64, 0, 4, INCR, 7));
      wait_data_reads(issued + ahead);
      send(make_burst(0, base, 127, 4, INCR, 3));
      wait_data_reads(issued + ahead + 32);
      repeat (20) @(posedge clk);
      data_return_release = 0;
      wait_reads_within(2000, done);
      if (!done) begin
        fail($sformatf("long_read_every_slot: the 32-line read behind %0d held misses did not return within 2,000 cycles", ahead));
        return;
      end
    end
  endtask

  // The two-line read of full_buffer_reads, here behind a second one-beat full hit that waits at
  // the lookup for the last read-buffer line while the two-line read enters. Its second line must
  // still wait for a line before the read starts. The 63 held lines are split over one to 13
  // bursts, so that the two-line read takes burst table entries 3 to 15.
  task automatic case_two_line_every_slot(bit [31:0] base);
    bit [31:0] held;
    held = base + 32'h0001_0000;
    full_buffer_setup(base, held, wcb_pkg::RD_BURSTS - 3);
    for (int ahead = 1; ahead <= wcb_pkg::RD_BURSTS - 3; ahead++) begin
      bit [31:0] p;
      longint issued;
      int line;
      bit done;
      p = base + (ahead - 1) * 256;
      single_write(p, 16'hFFFF);
      single_write(p + 112, 16'hFFFF);
      wait_writes();
      data_return_release = longint'(1) << 62;
      issued = data_read_cmds;
      line = 0;
      for (int n = 0; n < ahead; n++) begin
        int lines;
        lines = (wcb_pkg::RB_LINES - 1) / ahead + (n < (wcb_pkg::RB_LINES - 1) % ahead ? 1 : 0);
        send(make_burst(0, held + line * 64, lines * 4 - 1, 4, INCR, 7));
        line += lines;
      end
      wait_data_reads(issued + wcb_pkg::RB_LINES - 1);
      send(make_burst(0, p, 0, 4, INCR, 2));
      send(make_burst(0, p, 0, 4, INCR, 4));
      send(make_burst(0, p + 112, 1, 4, INCR, 3));
      repeat (80) @(posedge clk);
      data_return_release = 0;
      wait_reads_within(3000, done);
      if (!done) begin
        fail($sformatf("two_line_every_slot: reads behind %0d held bursts did not return within 3,000 cycles", ahead));
        return;
      end
    end
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
  endtask

  task automatic test_send_every_entry();
    case_send_every_entry(32'h0240_0000);
    end_checks(1);
  endtask

  task automatic test_low_water_every_entry();
    case_low_water_every_entry(32'h0660_0000);
    end_checks(1);
  endtask

  task automatic test_read_room();
    case_long_read_every_slot(32'h0260_0000);
    case_two_line_every_slot(32'h0270_0000);
    end_checks(1);
  endtask

  bit flicker_reading;

  // Y (line 0 of a region) is idle three ticks and so always eligible, and X (line 1) idle two
  // ticks is eligible only below the low-water mark. Steady reads of lines 2 to 7 hold back both
  // closes. Sixteen partial lines are closed first and the last beat of their line writes is
  // held, so the hazard table stays full and close attempts start at X once one is let go.
  // LOW_WATER sits one above the free count after that first release. Every later release is
  // followed in the next cycle by the allocation of a new full line, so X drops out of
  // eligibility for one cycle every 51 cycles. Each period adds one close attempt, of the new
  // line, which keeps the drop at one phase of the alternating attempts on X and Y, and the case
  // is run at six offsets of the train to cover every phase.
  //
  // Y's read-modify-write fill command must be presented within flicker_bound cycles of the
  // sch_wlast handshake of the first released line write. The tracking of X can come first, so
  // the default of 1000 allows two closes of 192 + D each, with D at most L + 8 and L at most
  // 288 for this scheduler, plus 19 cycles for the release, the attempts and the fill command.
  task automatic case_close_flicker(int phase, int flicker_bound, bit [31:0] region, bit [31:0] held,
                                    bit [31:0] spare);
    localparam int TRAIN_PERIOD = 51;
    // a W beat allocates four cycles after its handshake and a release comes two cycles after
    // the last data beat, so the W handshake goes one cycle before the released beat
    localparam int ALLOC_LEAD = -1;
    bit [22:0] waiting;
    longint start;
    longint closed;
    longint reads_before;
    longint next_release;
    int releases;
    int spare_line;
    axi_burst b;
    waiting = region[28:6];

    for (int n = 0; n < 8; n++)
      write_line(region + n * 64, n % 4);
    for (int n = 0; n < 16; n++)
      write_line(held + n * 64, n % 4);
    wait_writes();
    flush();
    reg_write(REG_EVICT, 0);
    core_reset();

    // the sixteen lines, then X and Y, in that entry order from the reset
    for (int n = 0; n < 16; n++) begin
      b = make_burst(1, held + n * 64, 0, 4, INCR, n % 4);
      b.strb[0] = 16'h00F0;
      send(b);
    end
    b = make_burst(1, region + 64, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    b = make_burst(1, region, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    wait_writes();
    read_line(region + 128, 1);
    wait_reads();

    // check bytes of the new lines, so that their closes never wait for a fill
    for (int n = 0; n < 4; n++)
      read_line(spare + n * 512, n % 4);
    wait_reads();

    // three ticks for the sixteen lines and Y, two for X. The sixteen close on the third.
    idle_window(64);
    b = make_burst(1, region + 64, 0, 4, INCR, 1);
    b.strb[0] = 16'h00F0;
    send(b);
    wait_writes();
    idle_window(64);
    rmw_return_release = longint'(1) << 62;
    idle_window(64);
    repeat (100) @(posedge clk);
    if (rmw_cmd_cycle.exists(waiting) || rmw_cmd_cycle.exists(waiting + 1))
      fail("close_flicker: line 0 or line 1 of the region was closed before the reads started");

    lat_min = 8;
    lat_max = 24;
    flicker_reading = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (flicker_reading) begin
          if (ar_q.size() < 2) begin
            read_line(region + 64 * (2 + n % 6), n % 4);
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    reg_write(REG_EVICT, {16'd0, 10'd0, 6'(wcb_pkg::WB_LINES - 16)});
    hold_wlast = 1'b1;
    wlast_release = longint'(1) << 62;
    rmw_return_release = 0;
    repeat (200) @(posedge clk);
    if (dram_image.wdata_q.size() == 0 || dram_image.wdata_q[0].beats != 3 ||
        dram_image.wdata_q[0].addr[22:4] != held[28:10])
      fail("close_flicker: the first held line write is not waiting for its last beat");

    // first release alone, then a release and an allocation every period
    reads_before = reads_answered;
    wlast_release = cycle;
    start = cycle + 1;
    next_release = start + phase + TRAIN_PERIOD;
    releases = 1;
    spare_line = 0;
    closed = -1;
    while (closed < 0 && cycle - start <= flicker_bound) begin
      @(posedge clk);
      if (cycle == start)
        wlast_release = longint'(1) << 62;
      if (cycle == next_release - 12) begin
        b = make_burst(1, spare + 64 * spare_line, 3, 4, INCR, 2);
        w_release = next_release + ALLOC_LEAD;
        send(b);
        spare_line = (spare_line + 1) % 32;
      end
      if (cycle == next_release - 4)
        wlast_release = next_release;
      if (cycle == next_release + 1) begin
        wlast_release = longint'(1) << 62;
        next_release += TRAIN_PERIOD;
        releases++;
      end
      if (rmw_cmd_cycle.exists(waiting))
        closed = rmw_cmd_cycle[waiting];
    end
    hold_wlast = 1'b0;
    flicker_reading = 1'b0;
    $display("cycle %0d: close_flicker at offset %0d released %0d line writes and answered %0d reads, fill of the partial line at %0d cycles",
             cycle, phase, releases, reads_answered - reads_before, closed < 0 ? -1 : closed - start);
    if (closed >= 0)
      $display("FIGURE close_cycles_under_flicker_%0d %0d", phase, closed - start);
    if (closed < 0 || closed - start > flicker_bound)
      fail($sformatf("close_flicker: partial line %06h, held back by reads of its check-byte line, was not closed within %0d cycles at offset %0d while the low-water eligibility of line %06h dropped for one cycle every %0d cycles",
                     waiting, flicker_bound, phase, waiting + 1, TRAIN_PERIOD));
    wait_idle();
    lat_min = 4;
    lat_max = 12;
    reg_write(REG_EVICT, 32'h0040_0008);
  endtask

  task automatic test_close_flicker();
    int flicker_bound;
    if (!$value$plusargs("flicker_bound=%d", flicker_bound))
      flicker_bound = 1000;
    for (int phase = 0; phase < 6; phase++)
      case_close_flicker(phase, flicker_bound, 32'h0E00_0000 + phase * 32'h1000, 32'h0E10_0000 + phase * 32'h1000,
                         32'h0E20_0000 + phase * 32'h1000);
    end_checks(1);
  endtask

  // The check-byte cache is emptied by a core reset and then holds 31 dirty lines and one clean
  // line, the last one read, so that line is the only one that a close or a fill can replace.
  task automatic one_clean_slot(bit [31:0] dirty_base, bit [31:0] clean);
    flush();
    core_reset();
    for (int k = 0; k < 31; k++)
      write_line(dirty_base + k * 512, k % 4);
    drain_writes();
    read_line(clean, 1);
    wait_reads();
  endtask

  // after a flush and a core reset every line is read with the check bytes that DRAM holds
  task automatic read_back(bit [31:0] lines[$]);
    flush();
    core_reset();
    foreach (lines[k])
      read_line(lines[k], k % 4);
    wait_reads();
    expect_counts(0, 0, 0, 0);
  endtask

  localparam int RACE_FIRST = 2;
  localparam int RACE_LAST = 14;

  // A whole line of region A closes at once and needs a check-byte slot while a read of another
  // line takes one. Region M holds the clean slot. In the first sweep the close misses and the
  // read hits M, and in the second the close hits A's clean slot and the read of region B
  // misses. The AR goes from RACE_FIRST to RACE_LAST cycles after the write's AW and W.
  task automatic test_victim_race();
    bit [31:0] base;
    bit [31:0] m;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] back[$];
    case_label = "victim_race";
    base = 32'h0550_0000;
    m = base + 31 * 512;
    a = base + 32 * 512;
    b = base + 33 * 512;
    for (int n = 0; n < 8; n++) begin
      write_line(m + n * 64, n % 4);
      write_line(a + n * 64, n % 4);
      write_line(b + n * 64, n % 4);
    end
    wait_writes();
    reg_write(REG_ERR_CLEAR, 1);

    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        longint release_at;
        one_clean_slot(base, sweep == 0 ? m + 5 * 64 : a);
        release_at = cycle + 4 - RACE_FIRST;
        w_release = release_at;
        ar_release = release_at + offset;
        write_line(a + 2 * 64, 2);
        read_line(sweep == 0 ? m + 64 : b, 3);
        wait_idle();
        w_release = 0;
        ar_release = 0;
        if (sweep == 0)
          back = {a + 2 * 64, m + 64};
        else
          back = {a + 2 * 64, b, b + 2 * 64};
        read_back(back);
      end
    end
    case_label = "";
  endtask

  localparam int MERGE_BOUND = 100;

  // Every entry holds an open partial line, and writes to those lines must still merge.
  task automatic test_open_merge();
    bit [31:0] base;
    axi_burst b;
    case_label = "open_merge";
    base = 32'h0680_0000;
    for (int n = 0; n < wcb_pkg::WB_LINES; n++)
      write_line(base + n * 64, n % 4);
    wait_writes();
    flush();
    reg_write(REG_EVICT, 0);
    for (int n = 0; n < wcb_pkg::WB_LINES; n++) begin
      b = make_burst(1, base + n * 64, 0, 4, INCR, n % 4);
      b.strb[0] = 16'h00FF;
      send(b);
    end
    wait_writes();

    // single beats, then a burst that completes a line
    for (int k = 0; k <= 8; k++) begin
      bit [31:0] x;
      longint start;
      x = base + (k * 5 + 2) % wcb_pkg::WB_LINES * 64;
      if (k < 8) begin
        b = make_burst(1, x + 16 * (k % 4), 0, 4, INCR, k % 4);
        b.strb[0] = 16'h0F00;
        send(b);
      end else begin
        write_line(x, 1);
      end
      start = cycle;
      while (!writes_idle() && cycle - start < MERGE_BOUND)
        @(posedge clk);
      if (!writes_idle()) begin
        fail($sformatf("write %0d to line %06h got no B within %0d cycles while all %0d entries held open lines",
                       k, x[28:6], MERGE_BOUND, wcb_pkg::WB_LINES));
        return;
      end
    end
    for (int n = 0; n < wcb_pkg::WB_LINES; n += 3)
      read_line(base + n * 64, n % 8);
    wait_reads();
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();
    case_label = "";
  endtask

  // Hold sch_cmd_ready low until a read of the line with a tag in the range is presented, send a
  // stray return on that tag, and let the command go once the stray has ended.
  task automatic stray_on_presented(bit [22:0] line, int low, int high, string what);
    int waited;
    longint ended;
    cmd_hold = 1'b1;
    waited = 0;
    while (!(sch_cmd_valid && !sch_cmd_write && sch_cmd_addr == line && sch_cmd_tag >= low && sch_cmd_tag <= high)) begin
      @(posedge clk);
      if (++waited > 500) begin
        fail($sformatf("no %s of line %06h presented", what, line));
        cmd_hold = 1'b0;
        return;
      end
    end
    ended = returns_ended;
    send_stray(sch_cmd_tag);
    while (returns_ended == ended)
      @(posedge clk);
    repeat (4) @(posedge clk);
    cmd_hold = 1'b0;
  endtask

  // A read that is presented but not accepted is not outstanding, so a return on its tag is a
  // stray. This is tried for a data read, a read-modify-write fill and a check-byte fill.
  task automatic test_stray_tag();
    bit [31:0] s;
    bit [31:0] fresh;
    bit [31:0] back[$];
    axi_burst b;
    case_label = "stray_tag";
    s = 32'h0710_0000;
    fresh = s + 32'h1000;
    for (int n = 0; n < 8; n++) begin
      write_line(s + n * 64, n % 4);
      write_line(fresh + n * 64, n % 4);
    end
    wait_writes();
    flush();
    core_reset();
    reg_write(REG_ERR_CLEAR, 1);
    read_line(s + 7 * 64, 1);
    wait_reads();

    cmd_hold = 1'b1;
    repeat (2) @(posedge clk);
    read_line(s, 2);
    stray_on_presented(s[28:6], 0, 63, "data read");
    wait_reads();

    reg_write(REG_EVICT, {16'd16, 10'd0, 6'd0});
    cmd_hold = 1'b1;
    repeat (2) @(posedge clk);
    b = make_burst(1, s + 64 + 32, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    wait_writes();
    stray_on_presented(s[28:6] + 23'd1, 64, 79, "read-modify-write fill");
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();

    cmd_hold = 1'b1;
    repeat (2) @(posedge clk);
    read_line(fresh + 3 * 64, 3);
    stray_on_presented(ECC_LINE_BASE + fresh[28:9], 80, 80, "check-byte fill");
    wait_reads();

    expect_counts(0, 0, 0, 3);
    reg_write(REG_ERR_CLEAR, 1);
    back = {s, s + 64, fresh + 3 * 64};
    read_back(back);
    case_label = "";
  endtask

  // IDLE_TIMEOUT is 0 until rst_cfg_n is asserted, so under its reset value of 64 the first of
  // the three idle ticks comes no earlier than the assertion and the close no earlier than 64
  // cycles after it. No flush runs, because the one before has completed.
  task automatic test_cfg_reset_flush();
    bit [31:0] p;
    case_label = "cfg_reset_flush";
    p = 32'h0930_0000;

    // both flush toggles start from their reset values, so each round's flush leaves them set
    cfg_reset();
    for (int n = 0; n < 8; n++)
      write_line(p + n * 64, n % 4);
    wait_writes();
    for (int round = 0; round < 4; round++) begin
      bit [22:0] line;
      axi_burst b;
      longint asserted;
      int waited;
      line = p[28:6] + 23'(round);
      reg_write(REG_EVICT, 0);
      flush();
      read_line(p + 7 * 64, 1);
      wait_reads();
      rmw_cmd_cycle.delete(line);
      b = make_burst(1, p + round * 64, 0, 4, INCR, 1);
      b.strb[0] = 16'h0F0F;
      send(b);
      wait_writes();
      repeat (round < 2 ? 300 + round : 18 + round) @(posedge clk);
      asserted = cycle + 1;
      cfg_reset();
      while (cycle < asserted + 64)
        @(posedge clk);
      if (rmw_cmd_cycle.exists(line)) begin
        fail($sformatf("round %0d: fill of open line %06h presented %0d cycles after rst_cfg_n was asserted, with no flush running and IDLE_TIMEOUT 0 before",
                       round, line, rmw_cmd_cycle[line] - asserted));
        return;
      end
      waited = 0;
      while (!rmw_cmd_cycle.exists(line) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (!rmw_cmd_cycle.exists(line))
        fail($sformatf("round %0d: open line %06h not closed under the reset IDLE_TIMEOUT", round, line));
      wait_idle();
    end
    reg_write(REG_EVICT, 32'h0040_0008);
    flush();
    check_dram();
    case_label = "";
  endtask

  bit refused_reading;

  // A partial line of region P waits for a flush while every check-byte slot is taken. 31 slots
  // hold dirty lines, and the last holds region X, which became fully dirty and whose write-back
  // data the scheduler does not take. No other dirty line can then be written back to make room,
  // and only the reads of X, which never stop, keep its slot from being replaced. The fill of P's
  // check-byte line marks the close, which must come within close_bound cycles of the FLUSH write.
  task automatic case_slot_dirty(int close_bound);
    bit [31:0] base;
    bit [31:0] x;
    bit [31:0] region;
    bit [22:0] x_lines[8];
    bit [22:0] x_ecc;
    bit [22:0] waiting;
    bit [22:0] waiting_ecc;
    bit [31:0] status;
    int unsigned request;
    int resets;
    longint start;
    longint closed;
    longint released;
    longint done;
    int waited;
    axi_burst b;
    base = 32'h0F20_0000;
    x = base + 31 * 512;
    region = base + 32 * 512;
    foreach (x_lines[n])
      x_lines[n] = x[28:6] + n;
    x_ecc = ECC_LINE_BASE + x[28:9];
    waiting = region[28:6];
    waiting_ecc = ECC_LINE_BASE + region[28:9];

    // open partial line and 31 dirty slots
    flush();
    core_reset();
    reg_write(REG_EVICT, 0);
    b = make_burst(1, region + 16, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    for (int k = 0; k < 31; k++)
      write_line(base + k * 512, k % 4);
    drain_writes();

    // X written back, its data held
    hold_ecc_wdata = 1'b1;
    ecc_writeback_cycle.delete(x_ecc);
    foreach (x_lines[n]) begin
      wlast_cycle.delete(x_lines[n]);
      write_line(x + n * 64, n % 4);
    end
    wait_writes();
    for (waited = 0; waited < 2000; waited++) begin
      bit sent;
      sent = ecc_writeback_cycle.exists(x_ecc);
      foreach (x_lines[n])
        sent &= wlast_cycle.exists(x_lines[n]);
      if (sent)
        break;
      @(posedge clk);
    end
    if (waited >= 2000)
      fail($sformatf("no write-back of the fully dirty check-byte line %06h", x_ecc));
    repeat (40) @(posedge clk);

    // reads of X
    lat_min = 8;
    lat_max = 24;
    oldest_return = 1'b1;
    refused_reading = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (refused_reading) begin
          if (ar_q.size() < 2) begin
            send(make_burst(0, x + 256 * (n % 2), 15, 4, INCR, n % 4));
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    repeat (200) @(posedge clk);

    // flush and wait for the close
    request = model.done_seq;
    resets = core_resets + cfg_resets;
    rmw_cmd_cycle.delete(waiting);
    ecc_fill_cycle.delete(waiting_ecc);
    start = cycle;
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, model.ecc_check});
    closed = -1;
    while (closed < 0 && cycle - start <= close_bound) begin
      if (ecc_fill_cycle.exists(waiting_ecc))
        closed = ecc_fill_cycle[waiting_ecc];
      else if (rmw_cmd_cycle.exists(waiting))
        closed = rmw_cmd_cycle[waiting];
      else
        @(posedge clk);
    end
    $display("cycle %0d: slot_refused fill of the partial line's check bytes or data at %0d cycles with every other slot dirty",
             cycle, closed < 0 ? -1 : closed - start);
    if (closed < 0)
      fail($sformatf("partial line %06h was not closed within %0d cycles of the FLUSH write while 31 check-byte slots were dirty and reads of one region held the last",
                     waiting, close_bound));

    // write-back released, flush completes
    refused_reading = 1'b0;
    hold_ecc_wdata = 1'b0;
    released = cycle;
    done = -1;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        done = cycle;
    end while (done < 0 && cycle - released <= 30000);
    if (done < 0)
      fail("FLUSH_BUSY did not clear once the check-byte write-back data was taken");
    else if (resets == core_resets + cfg_resets)
      model.flush_done(request);
    wait_reads();
    oldest_return = 1'b0;
    lat_min = 4;
    lat_max = 12;
    check_dram();
    reg_write(REG_EVICT, 32'h0040_0008);
  endtask

  // After case_slot_dirty, a partial line of a 33rd region waits for a flush while reads of 32
  // other regions pin the check-byte slots. Each four-line read takes the last two lines of one
  // region and the first two of the next, so the 16 bursts in flight cover all 32 regions. Returns
  // are taken oldest first, which keeps L within the scheduler's 288 cycles. Nothing else touches
  // the check-byte line of the 33rd region, so its fill, or the line's own fill, marks the close.
  task automatic test_slot_refused();
    int flush_bound;
    int close_bound;
    bit [31:0] reads_base;
    bit [31:0] region;
    bit [22:0] waiting;
    bit [22:0] waiting_ecc;
    bit [31:0] status;
    int unsigned request;
    int resets;
    longint start;
    longint closed;
    longint done;
    longint fills_before;
    int waited;
    axi_burst b;
    case_label = "slot_refused";
    if (!$value$plusargs("flush_bound=%d", flush_bound))
      flush_bound = 1192;
    if (!$value$plusargs("close_bound=%d", close_bound))
      close_bound = 512;
    case_slot_dirty(close_bound);

    reads_base = 32'h0F00_0000;
    region = 32'h0F10_0000;
    waiting = region[28:6];
    waiting_ecc = ECC_LINE_BASE + region[28:9];

    for (int n = 0; n < 8; n++)
      write_line(region + n * 64, n % 4);
    wait_writes();
    flush();
    core_reset();
    reg_write(REG_EVICT, 0);
    b = make_burst(1, region + 16, 0, 4, INCR, 1);
    b.strb[0] = 16'h0FF0;
    send(b);
    wait_writes();

    lat_min = 8;
    lat_max = 24;
    oldest_return = 1'b1;
    fills_before = ecc_fills;
    refused_reading = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (refused_reading) begin
          if (ar_q.size() < 2) begin
            send(make_burst(0, reads_base + 1024 * (n % 16) + 384, 15, 4, INCR, n % 4));
            n++;
          end
          @(posedge clk);
        end
      end
    join_none
    waited = 0;
    while (ecc_fills - fills_before < 32 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    repeat (400) @(posedge clk);
    if (ecc_fills - fills_before != 32)
      fail($sformatf("%0d check-byte fills for the reads of 32 regions", ecc_fills - fills_before));

    request = model.done_seq;
    resets = core_resets + cfg_resets;
    rmw_cmd_cycle.delete(waiting);
    ecc_fill_cycle.delete(waiting_ecc);
    start = cycle;
    reg_write(REG_CTRL, {23'd0, 1'b1, 7'd0, model.ecc_check});
    done = -1;
    do begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        done = cycle;
    end while (done < 0 && cycle - start <= flush_bound);
    refused_reading = 1'b0;
    closed = -1;
    if (ecc_fill_cycle.exists(waiting_ecc))
      closed = ecc_fill_cycle[waiting_ecc];
    if (rmw_cmd_cycle.exists(waiting) && (closed < 0 || rmw_cmd_cycle[waiting] < closed))
      closed = rmw_cmd_cycle[waiting];
    $display("cycle %0d: slot_refused fill of the partial line's check bytes or data at %0d cycles, FLUSH_BUSY clear at %0d cycles",
             cycle, closed < 0 ? -1 : closed - start, done < 0 ? -1 : done - start);
    if (closed < 0 || closed - start > close_bound)
      fail($sformatf("partial line %06h was not closed within %0d cycles of the FLUSH write while reads of 32 other regions held every check-byte slot",
                     waiting, close_bound));
    if (done < 0)
      fail($sformatf("FLUSH_BUSY did not clear within %0d cycles of the FLUSH write while reads of 32 other regions held every check-byte slot",
                     flush_bound));
    if (resets == core_resets + cfg_resets)
      model.flush_done(request);

    wait_reads();
    oldest_return = 1'b0;
    lat_min = 4;
    lat_max = 12;
    check_dram();
    reg_write(REG_EVICT, 32'h0040_0008);
    case_label = "";
    end_checks(1);
  endtask

  bit starve_writing;

  // Single-beat writes stream over 40 regions, more than the check-byte cache holds, and every line
  // is partial, so nearly every close needs a fill of its check-byte line. Reads of line 3 of regions
  // that no write touches follow every 3,000 cycles from cycle 3,000 of the stream (eight by default,
  // the last at 24,000), and each needs a fill of its own. Whether a read is held depends on the
  // phase of the closes, so the later reads give a hold that lasts as long as the writes more chances
  // to show.
  //
  // A return is due 60 cycles after its command and can queue behind 17 others (16 read-modify-write
  // fills and a fill), so L is 60 + 4 x 18 = 132 cycles. A read can wait at R1 for a tracked close that
  // found no check-byte slot and takes the next slot that a write-back frees (L + 24) at its next attempt
  // (one pass, 120 cycles). At R3 it waits for the fill in progress and one read-modify-write fill
  // (L + 16 each), then its own fill and its data read, about 860 cycles in all, hence 1,000.
  task automatic test_read_starve();
    localparam int STREAM_CYCLES = 30000;
    localparam int READ_PERIOD = 3000;
    int starve_bound;
    bit [31:0] base;
    bit [31:0] target;
    bit [22:0] line;
    longint start;
    longint sent;
    longint command;
    longint answered;
    longint first_latency;
    longint longest_latency;
    bit [22:0] longest_line;
    longint writes_before;
    longint writes_seen;
    longint last_answer;
    longint longest_gap;
    int reads;
    axi_burst r;
    case_label = "read_starve";
    if (!$value$plusargs("starve_bound=%d", starve_bound))
      starve_bound = 1000;
    base = 32'h0080_0000;
    target = 32'h00C0_00C0;
    if (!$value$plusargs("starve_reads=%d", reads))
      reads = 8;

    // known data behind the reads, and an empty check-byte cache
    for (int k = 0; k < reads; k++)
      write_line(target + 512 * k, k % 4);
    wait_writes();
    flush();
    core_reset();
    reg_write(REG_CTRL, 1);
    reg_write(REG_EVICT, {16'd1, 10'd0, 6'd0});
    lat_min = 60;
    lat_max = 60;

    // write stream, at most eight writes awaiting B
    start = cycle;
    starve_writing = 1'b1;
    fork
      begin
        int n;
        n = 0;
        while (cycle - start < STREAM_CYCLES) begin
          if (writes_pending < 8) begin
            send(make_burst(1, base + 512 * (n % 40) + 64 * ((n / 40) % 8) + 16 * (n % 4), 0, 4, INCR, n % 4));
            n++;
          end
          @(posedge clk);
        end
        starve_writing = 1'b0;
      end
    join_none

    // gaps between B responses
    writes_seen = writes_answered;
    writes_before = writes_answered;
    last_answer = start;
    longest_gap = 0;
    fork
      while (starve_writing) begin
        @(posedge clk);
        if (writes_answered != writes_seen) begin
          writes_seen = writes_answered;
          last_answer = cycle;
        end else if (cycle - last_answer > longest_gap) begin
          longest_gap = cycle - last_answer;
        end
      end
    join_none

    // reads, each timed from its AR handshake
    first_latency = -1;
    longest_latency = -1;
    longest_line = '0;
    for (int k = 0; k < reads; k++) begin
      longint writes_then;
      while (cycle - start < READ_PERIOD * (k + 1))
        @(posedge clk);
      line = target[28:6] + 8 * k;
      r = make_burst(0, target + 512 * k, 3, 4, INCR, 5);
      send(r);
      sent = cycle;
      writes_then = writes_answered;
      command = -1;
      answered = -1;
      while (answered < 0 && cycle - (r.ar_cycle < 0 ? sent : r.ar_cycle) <= starve_bound) begin
        @(posedge clk);
        if (command < 0 && sch_cmd_valid && !sch_cmd_write && sch_cmd_tag < 64 && sch_cmd_addr == line)
          command = cycle;
        if (r.beat > int'(r.len))
          answered = cycle;
      end
      if (r.ar_cycle < 0) begin
        fail($sformatf("read of line %06h got no AR handshake within %0d cycles", line, starve_bound));
        break;
      end
      if (command < 0) begin
        fail($sformatf("read of line %06h got no data command within %0d cycles of its AR handshake at stream cycle %0d, while %0d writes were answered",
                       line, starve_bound, r.ar_cycle - start, writes_answered - writes_then));
        break;
      end
      if (answered < 0) begin
        fail($sformatf("read of line %06h got no last R beat within %0d cycles of its AR handshake at stream cycle %0d (data command at %0d cycles), while %0d writes were answered",
                       line, starve_bound, r.ar_cycle - start, command - r.ar_cycle, writes_answered - writes_then));
        break;
      end
      if (k == 0)
        first_latency = answered - r.ar_cycle;
      if (answered - r.ar_cycle > longest_latency) begin
        longest_latency = answered - r.ar_cycle;
        longest_line = line;
      end
    end
    if (first_latency >= 0)
      $display("cycle %0d: read_starve read of line %06h answered %0d cycles after its AR handshake, longest of %0d reads %0d cycles (line %06h)",
               cycle, target[28:6], first_latency, reads, longest_latency, longest_line);

    // the writes must not wait for the reads either
    while (starve_writing)
      @(posedge clk);
    $display("cycle %0d: read_starve %0d writes answered in %0d cycles of writes, longest gap between B responses %0d cycles",
             cycle, writes_answered - writes_before, cycle - start, longest_gap);
    if (longest_gap > starve_bound)
      fail($sformatf("no B response for %0d cycles while the writes went on, more than %0d", longest_gap, starve_bound));
    wait_idle();
    lat_min = 4;
    lat_max = 12;
    reg_write(REG_EVICT, 32'h0040_0008);
    case_label = "";
    end_checks(1);
  endtask

  // run processes
  // each run is a process of its own: with every run in one process, the simulator's C++ for that process
  // took over 25 minutes to compile. The sign-off allows twelve runs, so later cases follow a run of their kind
  bit run_started;
  bit run_finished;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "read_hit") begin
      test_read_hit();
      test_send_every_entry();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "partial_rmw") begin
      test_partial_rmw();
      if ($test$plusargs("read_starve"))
        test_read_starve();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "evict_reads") begin
      test_evict_reads();
      test_starve();
      test_hold_writes();
      if ($test$plusargs("close_flicker"))
        test_close_flicker();
      if ($test$plusargs("slot_refused"))
        test_slot_refused();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ecc_errors") begin
      test_ecc_errors();
      if ($test$plusargs("victim_race")) begin
        test_victim_race();
        end_checks(1);
      end
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "alloc") begin
      test_alloc();
      test_ecc_slots();
      test_read_buffer_full();
      test_read_room();
      test_low_water_every_entry();
      if ($test$plusargs("open_merge")) begin
        test_open_merge();
        end_checks(1);
      end
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "csr") begin
      test_csr();
      if ($test$plusargs("stray_tag")) begin
        test_stray_tag();
        end_checks(1);
      end
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      if ($test$plusargs("cfg_reset_flush")) begin
        test_cfg_reset_flush();
        end_checks(1);
      end
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "read_buffer_full") begin
      test_read_buffer_full();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "victim_race") begin
      test_victim_race();
      end_checks(1);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "open_merge") begin
      test_open_merge();
      end_checks(1);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stray_tag") begin
      test_stray_tag();
      end_checks(1);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "cfg_reset_flush") begin
      test_cfg_reset_flush();
      end_checks(1);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "slot_refused") begin
      test_slot_refused();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "read_starve") begin
      test_read_starve();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "read_hit", "partial_rmw", "evict_reads", "ecc_errors", "alloc", "csr",
                            "reset_core", "reset_cfg", "reset_both", "random", "read_buffer_full", "victim_race",
                            "open_merge", "stray_tag", "cfg_reset_flush", "slot_refused", "read_starve"})) begin
      fail($sformatf("no run named %s", test_name));
      run_finished = 1'b1;
    end
  end

  // watchdog
  always @(posedge clk)
    if (cycle >= deadline && !finished)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, deadline));

  initial begin
    keep_going = $test$plusargs("keep_going");
    trace_scheduler = $test$plusargs("trace_scheduler");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // both resets from the start, released together
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk);

    run_started = 1'b1;
    wait (run_finished);

    $display("cycle %0d: %0d writes and %0d reads answered", cycle, writes_answered, reads_answered);
    finished = 1'b1;
    if (mismatches == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", mismatches + model.errors);
    end
    $finish;
  end

endmodule
