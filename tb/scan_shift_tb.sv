`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  bit inversions [CHAINS];
  int longest;
  int stream_length;
  bit streams [CHAINS][$];
  int mismatches;
  int unknowns;

  always #(PERIOD_NS / 2) clk = ~clk;

  pesaro_wcb dut (
    .clk           (clk),
    .clk_cfg       (1'b0),
    .rst_n         (1'b1),
    .rst_cfg_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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
    .axi_bready    (1'b0),
    .axi_arvalid   (1'b0),
    .axi_arid      ('0),
    .axi_araddr    ('0),
    .axi_arlen     ('0),
    .axi_arsize    ('0),
    .axi_arburst   ('0),
    .axi_rready    (1'b0),
    .axi_awready   (),
    .axi_wready    (),
    .axi_bvalid    (),
    .axi_bid       (),
    .axi_bresp     (),
    .axi_arready   (),
    .axi_rvalid    (),
    .axi_rid       (),
    .axi_rdata     (),
    .axi_rresp     (),
    .axi_rlast     (),
    .sch_cmd_valid (),
    .sch_cmd_ready (1'b0),
    .sch_cmd_write (),
    .sch_cmd_addr  (),
    .sch_cmd_tag   (),
    .sch_wvalid    (),
    .sch_wready    (1'b0),
    .sch_wdata     (),
    .sch_wmask     (),
    .sch_wlast     (),
    .sch_rvalid    (1'b0),
    .sch_rdata     ('0),
    .sch_rtag      ('0),
    .sch_rlast     (1'b0),
    .cfg_awvalid   (1'b0),
    .cfg_awaddr    ('0),
    .cfg_awready   (),
    .cfg_wvalid    (1'b0),
    .cfg_wdata     ('0),
    .cfg_wstrb     ('0),
    .cfg_wready    (),
    .cfg_bvalid    (),
    .cfg_bready    (1'b0),
    .cfg_bresp     (),
    .cfg_arvalid   (1'b0),
    .cfg_araddr    ('0),
    .cfg_arready   (),
    .cfg_rvalid    (),
    .cfg_rready    (1'b0),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .cfg_irq       ()
  );

  // chain lengths and inversions from the netlist trace
  initial begin
    string length_key;
    string inversion_key;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_key = $sformatf("chain_length_%0d=%%d", chain);
      inversion_key = $sformatf("chain_inversion_%0d=%%d", chain);
      if (!$value$plusargs(length_key, lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs(inversion_key, inversions[chain])) begin
        inversions[chain] = 1'b0;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // walking one, then pseudo-random bits
  // each chain gets its own phase and seed, so that crossed chains are seen
  initial begin
    logic [31:0] lfsr;
    #1;
    stream_length = longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < stream_length; bit_index++) begin
        streams[chain].push_back(bit_index % 23 == 3 * chain);
      end
      lfsr = 32'h1234_5678 ^ (chain * 32'h0101_0101);
      for (int bit_index = 0; bit_index < stream_length; bit_index++) begin
        streams[chain].push_back(lfsr[0]);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
    end
  end

  // drive and compare between rising edges
  // after n rising edges the output of a chain of length L holds the bit driven before edge n - L + 1
  initial begin
    int total;
    #2;
    total = 2 * stream_length + longest;
    mismatches = 0;
    unknowns = 0;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - lengths[chain];
        if (position >= 0 && position < 2 * stream_length) begin
          expected = streams[chain][position] ^ inversions[chain];
          if ($isunknown(scan_out[chain])) begin
            if (unknowns < 10) $display("chain %0d: scan_out is %b at shift %0d", chain, scan_out[chain], cycle);
            unknowns++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches < 10) $display("chain %0d: scan_out is %b at shift %0d, expected %b", chain, scan_out[chain], cycle, expected);
            mismatches++;
          end
        end
        scan_in[chain] = cycle < 2 * stream_length ? streams[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared", chain, lengths[chain], 2 * stream_length);
    end
    if (mismatches != 0 || unknowns != 0) begin
      $error("SCAN SHIFT FAIL: %0d wrong and %0d unknown bits", mismatches, unknowns);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
