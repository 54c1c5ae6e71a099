module wcb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // fully synchronous copy for flops that the other clock domain reads
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // scan runs with the raw reset
  assign rst_n = test_mode ? rst_in_n : stage2;
  assign rst_sync_n = test_mode ? rst_in_n : stage3;

endmodule
