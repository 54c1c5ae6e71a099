module wcb_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [3:0]  wr_mask,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data  // valid from the second edge after rd_en, held until the next read lands
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout0;
  logic        read_landing;

  // port 0 writes only, port 1 reads only. both chip selects stay off in scan shift, when the
  // flops in front of them carry patterns that would read and write one row together
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en | scan_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~rd_en | scan_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // dout1 settles after the falling edge and is undefined after a cycle without a read,
  // so the capture register sits at the macro with only its enable in front
  always_ff @(posedge clk) begin
    read_landing <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      rd_data <= macro_dout;
    end
  end

endmodule
