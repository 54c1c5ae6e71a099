`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 13.333;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 16;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n;
  logic rst_cfg_n;

  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [5:0]  axi_bid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [5:0]  axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rlast;
  wire        sch_cmd_valid;
  wire        sch_cmd_write;
  wire [22:0] sch_cmd_addr;
  wire [6:0]  sch_cmd_tag;
  wire        sch_wvalid;
  wire [127:0] sch_wdata;
  wire [15:0] sch_wmask;
  wire        sch_wlast;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire        cfg_irq;
  wire [7:0]  scan_out;

  int failures;
  string phase;
  int unknown_cycles [string];

  always #(PERIOD_NS / 2) clk = ~clk;

  // clk_cfg rises on every second rising edge of clk
  always @(posedge clk) clk_cfg <= ~clk_cfg;

  pesaro_wcb dut (
    .clk           (clk),
    .clk_cfg       (clk_cfg),
    .rst_n         (rst_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .axi_awvalid   (1'b0),
    .axi_awid      ('0),
    .axi_awaddr    ('0),
    .axi_awlen     ('0),
    .axi_awsize    ('0),
    .axi_awburst   ('0),
    .axi_wvalid    (1'b0),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_wlast     (1'b0),
    .axi_bready    (1'b1),
    .axi_arvalid   (1'b0),
    .axi_arid      ('0),
    .axi_araddr    ('0),
    .axi_arlen     ('0),
    .axi_arsize    ('0),
    .axi_arburst   ('0),
    .axi_rready    (1'b1),
    .axi_awready   (axi_awready),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .sch_cmd_valid (sch_cmd_valid),
    .sch_cmd_ready (1'b1),
    .sch_cmd_write (sch_cmd_write),
    .sch_cmd_addr  (sch_cmd_addr),
    .sch_cmd_tag   (sch_cmd_tag),
    .sch_wvalid    (sch_wvalid),
    .sch_wready    (1'b1),
    .sch_wdata     (sch_wdata),
    .sch_wmask     (sch_wmask),
    .sch_wlast     (sch_wlast),
    .sch_rvalid    (1'b0),
    .sch_rdata     ('0),
    .sch_rtag      ('0),
    .sch_rlast     (1'b0),
    .cfg_awvalid   (1'b0),
    .cfg_awaddr    ('0),
    .cfg_awready   (cfg_awready),
    .cfg_wvalid    (1'b0),
    .cfg_wdata     ('0),
    .cfg_wstrb     ('0),
    .cfg_wready    (cfg_wready),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b1),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (1'b0),
    .cfg_araddr    ('0),
    .cfg_arready   (cfg_arready),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b1),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq)
  );

  task automatic expect_known(string name, logic [127:0] value);
    string key;
    key = {phase, ": ", name};
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(key)) begin
        $display("%s is unknown (%h) first at %0.3f ns", key, value, $realtime);
        unknown_cycles[key] = 0;
      end
      unknown_cycles[key]++;
      failures++;
    end
  endtask

  // in reset only the ports that the reset holds are checked
  task automatic check_held;
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_rvalid", axi_rvalid);
    expect_known("sch_cmd_valid", sch_cmd_valid);
    expect_known("sch_wvalid", sch_wvalid);
    expect_known("cfg_awready", cfg_awready);
    expect_known("cfg_wready", cfg_wready);
    expect_known("cfg_arready", cfg_arready);
    expect_known("cfg_bvalid", cfg_bvalid);
    expect_known("cfg_rvalid", cfg_rvalid);
    expect_known("cfg_irq", cfg_irq);
  endtask

  // payloads are only defined from valid to the handshake
  task automatic check_outputs;
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_bresp", axi_bresp);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_rvalid", axi_rvalid);
    expect_known("axi_rresp", axi_rresp);
    expect_known("axi_rlast", axi_rlast);
    expect_known("sch_cmd_valid", sch_cmd_valid);
    expect_known("sch_cmd_write", sch_cmd_write);
    expect_known("sch_wvalid", sch_wvalid);
    expect_known("sch_wlast", sch_wlast);
    expect_known("cfg_awready", cfg_awready);
    expect_known("cfg_wready", cfg_wready);
    expect_known("cfg_bvalid", cfg_bvalid);
    expect_known("cfg_bresp", cfg_bresp);
    expect_known("cfg_arready", cfg_arready);
    expect_known("cfg_rvalid", cfg_rvalid);
    expect_known("cfg_rresp", cfg_rresp);
    expect_known("cfg_irq", cfg_irq);
    if (axi_bvalid === 1'b1) expect_known("axi_bid", axi_bid);
    if (axi_rvalid === 1'b1) expect_known("axi_rid", axi_rid);
    if (axi_rvalid === 1'b1) expect_known("axi_rdata", axi_rdata);
    if (sch_cmd_valid === 1'b1) expect_known("sch_cmd_addr", sch_cmd_addr);
    if (sch_cmd_valid === 1'b1) expect_known("sch_cmd_tag", sch_cmd_tag);
    if (sch_wvalid === 1'b1) expect_known("sch_wdata", sch_wdata);
    if (sch_wvalid === 1'b1) expect_known("sch_wmask", sch_wmask);
    if (cfg_rvalid === 1'b1) expect_known("cfg_rdata", cfg_rdata);
  endtask

  // both resets from time 0 for their minimum length, 16 clk and 8 clk_cfg rising edges
  // the held ports are first checked before any clock edge, because the assertion alone must clear them
  initial begin
    failures = 0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    phase = "at reset assertion";
    #(PERIOD_NS / 4);
    check_held();

    phase = "in reset";
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_held();
    end
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;

    phase = "after reset";
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end

    foreach (unknown_cycles[key]) begin
      $display("%s is unknown at %0d checks", key, unknown_cycles[key]);
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
