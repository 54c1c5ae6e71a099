package wcb_pkg;

  // buffer sizes
  localparam int WB_LINES   = 40;
  localparam int RB_LINES   = 64;
  localparam int HZ_ENTRIES = 16;
  localparam int EC_LINES   = 32;
  localparam int RD_BURSTS  = 16;

  // cycles that reads can hold back a close before it holds their ECC line
  localparam int CLOSE_HOLD_WAIT = 64;

  // widths
  localparam int LINE_AW = 23;
  localparam int ID_W    = 6;
  localparam int TAG_W   = 7;
  localparam int WB_IDX_W = $clog2(WB_LINES);
  localparam int RB_IDX_W = $clog2(RB_LINES);
  localparam int HZ_IDX_W = $clog2(HZ_ENTRIES);
  localparam int EC_IDX_W = $clog2(EC_LINES);
  localparam int RD_IDX_W = $clog2(RD_BURSTS);

  // memory rows and ECC lines
  localparam int ROW_W   = 8;
  localparam int EROW_W  = 9;
  localparam int XLINE_W = LINE_AW - 3;

  // address map
  localparam logic [31:0] ECC_REGION_BASE = 32'h1C00_0000;
  localparam logic [LINE_AW-1:0] ECC_LINE_BASE = 23'h70_0000;

  // scheduler read tags
  localparam logic [TAG_W-1:0] TAG_RMW_BASE = 7'd64;
  localparam logic [TAG_W-1:0] TAG_ECC_FILL = 7'd80;

  // hsiao (72,64) data columns: the 56 weight-3 patterns in ascending order, then
  // five adjacent ones rotated left by 0 to 7, which gives every row 26 ones
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    logic [7:0] pattern;
    int weight;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      pattern = 8'(value);
      weight = 0;
      for (int row = 0; row < 8; row++) begin
        weight = weight + int'(pattern[row]);
      end
      if (weight == 3) begin
        columns[count] = pattern;
        count = count + 1;
      end
    end
    for (int shift = 0; shift < 8; shift++) begin
      columns[56 + shift] = (8'h1F << shift) | (8'h1F >> (8 - shift));
    end
    return columns;
  endfunction

  function automatic logic [7:0][63:0] hsiao_rows();
    logic [63:0][7:0] columns;
    logic [7:0][63:0] rows;
    columns = hsiao_columns();
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        rows[row][column] = columns[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [63:0][7:0] ECC_COLUMNS = hsiao_columns();
  localparam logic [7:0][63:0] ECC_ROWS = hsiao_rows();

  // two check bits inverted mark a word whose error must survive a read-modify-write
  localparam logic [7:0] POISON_MASK = 8'h03;

  // value of the ID register
  localparam logic [31:0] BLOCK_ID = 32'h5743_0100;

  // AXI bursts
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // AXI burst address arithmetic
  function automatic logic [11:0] size_mask(input logic [2:0] size);
    return (12'd1 << size) - 12'd1;
  endfunction

  // container of a wrapping burst, less one
  function automatic logic [11:0] wrap_mask(input logic [7:0] len, input logic [2:0] size);
    return (({4'd0, len} + 12'd1) << size) - 12'd1;
  endfunction

  function automatic logic [1:0] burst_response(input logic [31:0] address, input logic [7:0] len,
                                                input logic [2:0] size, input logic [1:0] burst);
    logic legal_wrap_len;
    legal_wrap_len = (len == 8'd1) | (len == 8'd3) | (len == 8'd7) | (len == 8'd15);
    if (address >= ECC_REGION_BASE) begin
      return RESP_DECERR;
    end
    if ((size > 3'd4) | ((burst != BURST_INCR) & (burst != BURST_WRAP))) begin
      return RESP_SLVERR;
    end
    if ((burst == BURST_WRAP) & (~legal_wrap_len | (|(address[11:0] & size_mask(size))))) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  // byte lanes that a beat at this address and size may carry
  function automatic logic [15:0] beat_lanes(input logic [3:0] address, input logic [2:0] size);
    logic [4:0] first;
    logic [4:0] last;
    logic [15:0] lanes;
    first = {1'b0, address};
    last = {1'b0, address & ~size_mask(size)[3:0]} + (5'd1 << size) - 5'd1;
    for (int lane = 0; lane < 16; lane++) begin
      lanes[lane] = (5'(lane) >= first) & (5'(lane) <= last);
    end
    return lanes;
  endfunction

  function automatic logic [11:0] next_address(input logic [11:0] address, input logic [2:0] size,
                                              input logic wrap, input logic [11:0] container);
    logic [11:0] step;
    step = (address & ~size_mask(size)) + (12'd1 << size);
    if (wrap) begin
      return (address & ~container) | (step & container);
    end
    return step;
  endfunction

endpackage
