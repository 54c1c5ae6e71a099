`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg [1:0]  started;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  initial started = 2'd0;

  // input registers
  always @(posedge clk0) begin
    if (started != 2'd3)
      started <= started + 2'd1;
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // the array is written and read after the falling edge, and read data settles 3 ns later
  // the row check starts on the third edge, so that a random start state reports nothing
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (started == 2'd3 && !csb1_q && addr1_q == addr0_q)
        $error("%m: port 1 reads row %0d while port 0 writes it", addr0_q);
      if (wmask0_q[0]) mem[addr0_q][7:0]   = din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  = din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] = din0_q[31:24];
    end
    if (!csb0_q && web0_q)
      dout0 <= #3 mem[addr0_q];
  end

  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #3 mem[addr1_q];
  end

endmodule
