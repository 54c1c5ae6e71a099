module wcb_axi_wr
  import wcb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [ID_W-1:0]     axi_awid,
  input  logic [31:0]         axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,

  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [127:0]        axi_wdata,
  input  logic [15:0]         axi_wstrb,
  input  logic                axi_wlast,

  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [ID_W-1:0]     axi_bid,
  output logic [1:0]          axi_bresp,

  // beats toward the merge pipeline
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [LINE_AW-1:0]  beat_line,
  output logic [1:0]          beat_index,
  output logic [127:0]        beat_data,
  output logic [15:0]         beat_mask,
  output logic                beat_last,
  input  logic                burst_merged
);

  localparam int B_DEPTH = 8;

  // address queue, two entries
  logic [1:0]          aw_count;
  logic                aw_head;
  logic [1:0][ID_W-1:0] aw_id;
  logic [1:0][31:0]    aw_addr;
  logic [1:0][7:0]     aw_len;
  logic [1:0][2:0]     aw_size;
  logic [1:0][1:0]     aw_burst;

  // burst being split
  logic                burst_valid;
  logic [ID_W-1:0]     burst_id;
  logic [LINE_AW-7:0]  burst_page;
  logic [11:0]         burst_addr;
  logic [8:0]          burst_left;
  logic [2:0]          burst_size;
  logic                burst_wrap;
  logic [11:0]         burst_container;
  logic [1:0]          burst_resp;
  logic                burst_wlast_error;

  // data skid, two entries
  logic [1:0]          w_count;
  logic                w_head;
  logic [1:0][127:0]   w_data;
  logic [1:0][15:0]    w_strb;
  logic [1:0]          w_last;
  logic                w_push;
  logic                w_pop;

  // response queue
  logic [B_DEPTH-1:0][ID_W+1:0] b_queue;
  logic [2:0]          b_write;
  logic [2:0]          b_read;
  logic [3:0]          b_count;
  logic [3:0]          b_merged;
  logic                b_push;
  logic                b_load;

  logic                burst_free;
  logic                aw_accept;
  logic                aw_load;
  logic                is_last;
  logic                consume;
  logic                pass;
  logic [15:0]         lanes;
  logic [1:0]          final_resp;

  // beat of the current burst
  assign is_last = (burst_left == 9'd1);
  assign lanes = beat_lanes(burst_addr[3:0], burst_size);
  assign beat_line = {burst_page, burst_addr[11:6]};
  assign beat_index = burst_addr[5:4];
  assign beat_data = w_data[w_head];
  assign beat_mask = (burst_resp == RESP_OKAY) ? (w_strb[w_head] & lanes) : 16'd0;
  assign beat_last = is_last;

  // beats that write nothing are consumed here, apart from the last, which carries the response
  assign pass = is_last | (|beat_mask);
  assign beat_valid = burst_valid & (w_count != 2'd0) & pass & (b_count != 4'(B_DEPTH));
  assign consume = burst_valid & (w_count != 2'd0) & (b_count != 4'(B_DEPTH)) & (beat_ready | ~pass);
  assign w_pop = consume;
  assign burst_free = ~burst_valid | (consume & is_last);

  // address queue, a burst being decoded from its head and never straight from the port
  assign aw_accept = axi_awvalid & axi_awready;
  assign aw_load = burst_free & (aw_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_count <= '0;
      aw_head <= 1'b0;
      axi_awready <= 1'b0;
    end else begin
      aw_count <= aw_count + 2'(aw_accept) - 2'(aw_load);
      aw_head <= aw_head ^ aw_load;
      axi_awready <= (aw_count + 2'(aw_accept) - 2'(aw_load)) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_id[aw_head ^ aw_count[0]] <= axi_awid;
      aw_addr[aw_head ^ aw_count[0]] <= axi_awaddr;
      aw_len[aw_head ^ aw_count[0]] <= axi_awlen;
      aw_size[aw_head ^ aw_count[0]] <= axi_awsize;
      aw_burst[aw_head ^ aw_count[0]] <= axi_awburst;
    end
  end

  // burst splitter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_left <= '0;
      burst_wlast_error <= 1'b0;
    end else if (burst_free) begin
      burst_valid <= aw_load;
      burst_left <= {1'b0, aw_len[aw_head]} + 9'd1;
      burst_wlast_error <= 1'b0;
    end else if (consume) begin
      burst_left <= burst_left - 9'd1;
      burst_wlast_error <= burst_wlast_error | (w_last[w_head] != is_last);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_free) begin
      burst_id <= aw_id[aw_head];
      burst_page <= aw_addr[aw_head][28:12];
      burst_addr <= aw_addr[aw_head][11:0];
      burst_size <= aw_size[aw_head];
      burst_wrap <= (aw_burst[aw_head] == BURST_WRAP);
      burst_container <= wrap_mask(aw_len[aw_head], aw_size[aw_head]);
      burst_resp <= burst_response(aw_addr[aw_head], aw_len[aw_head], aw_size[aw_head], aw_burst[aw_head]);
    end else if (consume) begin
      burst_addr <= next_address(burst_addr, burst_size, burst_wrap, burst_container);
    end
  end

  // write data skid
  assign w_push = axi_wvalid & axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count <= '0;
      w_head <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      w_count <= w_count + 2'(w_push) - 2'(w_pop);
      w_head <= w_head ^ w_pop;
      axi_wready <= (w_count + 2'(w_push) - 2'(w_pop)) < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (w_push) begin
      w_data[w_head ^ w_count[0]] <= axi_wdata;
      w_strb[w_head ^ w_count[0]] <= axi_wstrb;
      w_last[w_head ^ w_count[0]] <= axi_wlast;
    end
  end

  // responses wait in AW order until their last beat has merged
  assign final_resp = (burst_resp != RESP_OKAY) ? burst_resp :
                      ((burst_wlast_error | ~w_last[w_head]) ? RESP_SLVERR : RESP_OKAY);
  assign b_push = consume & is_last;
  assign b_load = (b_merged != 4'd0) & (~axi_bvalid | axi_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_write <= '0;
      b_read <= '0;
      b_count <= '0;
      b_merged <= '0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      b_write <= b_write + 3'(b_push);
      b_read <= b_read + 3'(b_load);
      b_count <= b_count + 4'(b_push) - 4'(b_load);
      b_merged <= b_merged + 4'(burst_merged) - 4'(b_load);
      if (b_load) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= b_queue[b_read][1:0];
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_queue[b_write] <= {burst_id, final_resp};
    end
    if (b_load) begin
      axi_bid <= b_queue[b_read][ID_W+1:2];
    end
  end

endmodule
