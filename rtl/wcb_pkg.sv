package wcb_pkg;

  // buffer sizes
  localparam int WB_LINES   = 64;
  localparam int RB_LINES   = 64;
  localparam int HZ_ENTRIES = 16;
  localparam int EC_LINES   = 32;

  // widths
  localparam int LINE_AW = 23;
  localparam int ID_W    = 6;
  localparam int TAG_W   = 7;
  localparam int WB_IDX_W = $clog2(WB_LINES);
  localparam int RB_IDX_W = $clog2(RB_LINES);
  localparam int HZ_IDX_W = $clog2(HZ_ENTRIES);
  localparam int EC_IDX_W = $clog2(EC_LINES);

  // address map
  localparam logic [31:0] ECC_REGION_BASE = 32'h1C00_0000;
  localparam logic [LINE_AW-1:0] ECC_LINE_BASE = 23'h70_0000;

  // scheduler read tags
  localparam logic [TAG_W-1:0] TAG_RMW_BASE = 7'd64;
  localparam logic [TAG_W-1:0] TAG_ECC_FILL = 7'd80;

  // two check bits inverted mark a word whose error must survive a read-modify-write
  localparam logic [7:0] POISON_MASK = 8'h03;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
