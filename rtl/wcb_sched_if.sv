module wcb_sched_if
  import wcb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  output logic                                sch_cmd_valid,
  input  logic                                sch_cmd_ready,
  output logic                                sch_cmd_write,
  output logic [LINE_AW-1:0]                  sch_cmd_addr,
  output logic [TAG_W-1:0]                    sch_cmd_tag,
  output logic                                sch_wvalid,
  input  logic                                sch_wready,
  output logic [127:0]                        sch_wdata,
  output logic [15:0]                         sch_wmask,
  output logic                                sch_wlast,

  // command sources
  input  logic                                wb_cmd_request,
  input  logic [LINE_AW-1:0]                  wb_cmd_line,
  output logic                                wb_cmd_grant,
  input  logic                                fill_cmd_request,
  input  logic [LINE_AW-1:0]                  fill_cmd_line,
  output logic                                fill_cmd_grant,
  input  logic [HZ_ENTRIES-1:0]               rmw_ready,
  input  logic [HZ_ENTRIES-1:0]               send_ready,
  input  logic [HZ_ENTRIES-1:0][LINE_AW-1:0]  hazard_line,
  input  logic [HZ_ENTRIES-1:0][WB_IDX_W-1:0] hazard_entry,
  input  logic [HZ_ENTRIES-1:0][EC_IDX_W-1:0] hazard_slot,
  input  logic [HZ_ENTRIES-1:0][7:0]          hazard_poison,
  output logic                                rmw_issue,
  output logic [HZ_IDX_W-1:0]                 rmw_issue_index,
  output logic                                send_issue,
  output logic [HZ_IDX_W-1:0]                 send_issue_index,
  input  logic                                read_request,
  input  logic [RB_IDX_W-1:0]                 read_tag,
  input  logic [LINE_AW-1:0]                  read_line,
  output logic                                read_grant,

  // line data from the write buffer
  output logic                                data_rd_request,
  output logic [ROW_W-1:0]                    data_rd_row,
  input  logic                                data_rd_grant,
  input  logic [127:0]                        data_rd_data,

  // ECC write-back beats
  input  logic [4:0]                          wb_rows,
  input  logic                                wb_loading,
  output logic [1:0]                          wb_beat,
  input  logic [127:0]                        wb_beat_data,
  input  logic [15:0]                         wb_beat_mask,
  output logic                                wb_sent,

  // check bytes of each data line
  output logic                                check_valid,
  output logic [EC_IDX_W-1:0]                 check_slot,
  output logic [2:0]                          check_sub,
  output logic [63:0]                         check_bytes,
  output logic [HZ_IDX_W-1:0]                 check_hazard,
  input  logic [1:0]                          check_space,

  output logic                                line_sent,
  output logic [HZ_IDX_W-1:0]                 line_sent_index,
  output logic                                writes_idle
);

  localparam int CMD_W = 1 + LINE_AW + TAG_W;
  localparam int W_W = 128 + 16 + 1 + HZ_IDX_W;
  localparam int JOBS = 4;

  // command queue, entry 0 drives the port
  logic [1:0][CMD_W-2:0]       cmd_queue;
  logic [1:0]                  cmd_write_queue;
  logic [1:0]                  cmd_count;
  logic                        cmd_push;
  logic                        cmd_pop;
  logic [CMD_W-1:0]            cmd_next;

  // arbitration
  logic [4:0]                  requests;
  logic [4:0]                  grants;
  logic [2:0]                  class_pointer;
  logic [2:0]                  class_pick;
  logic [HZ_IDX_W-1:0]         rmw_pick;
  logic [HZ_IDX_W-1:0]         send_pick;
  logic [HZ_IDX_W-1:0]         send_pointer;
  logic                        job_room;

  // write jobs in command order
  logic [JOBS-1:0][HZ_IDX_W:0] jobs;
  logic [2:0]                  job_count;
  logic [2:0]                  job_accepted;
  logic                        write_accepted;
  logic                        job_push;
  logic                        job_pop;
  logic [HZ_IDX_W:0]           job_new;
  logic                        head_ecc;
  logic [HZ_IDX_W-1:0]         head_hazard;

  // beat pipeline
  logic [1:0]                  issue_beat;
  logic                        issue;
  logic [1:0]                  flight;
  logic [1:0]                  flight_ecc;
  logic [1:0][1:0]             flight_beat;
  logic [1:0][HZ_IDX_W-1:0]    flight_hazard;
  logic [2:0]                  in_flight;
  logic [1:0]                  checks_in_flight;
  logic                        land;
  logic                        land_ecc;
  logic [1:0]                  land_beat;
  logic [HZ_IDX_W-1:0]         land_hazard;
  logic [15:0]                 land_checks;
  logic [47:0]                 check_gather;
  logic [63:0]                 poison_bits;

  // write data queue, entry 0 drives the port
  logic [3:0][W_W-1:0]         w_queue;
  logic [3:0]                  w_last_queue;
  logic [2:0]                  w_count;
  logic                        w_pop;
  logic [W_W-1:0]              w_new;

  // sources, taken in turn
  assign requests[0] = wb_cmd_request & job_room;
  assign requests[1] = fill_cmd_request;
  assign requests[2] = |rmw_ready;
  assign requests[3] = (|send_ready) & job_room;
  assign requests[4] = read_request & ~wb_loading;
  assign cmd_push = (cmd_count != 2'd2) & (|requests);

  always_comb begin
    logic [15:0] doubled;
    logic [4:0] rotated;
    logic [2:0] offset;
    logic [3:0] sum;
    doubled = {6'd0, requests, requests};
    rotated = doubled[{1'b0, class_pointer} +: 5];
    offset = 3'd0;
    for (int step = 4; step >= 0; step--) begin
      if (rotated[step]) begin
        offset = 3'(step);
      end
    end
    sum = {1'b0, class_pointer} + {1'b0, offset};
    class_pick = (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
    grants = cmd_push ? (5'd1 << class_pick) : 5'd0;
  end

  always_comb begin
    rmw_pick = '0;
    for (int index = HZ_ENTRIES - 1; index >= 0; index--) begin
      if (rmw_ready[index]) begin
        rmw_pick = HZ_IDX_W'(index);
      end
    end
  end

  // line writes leave in turn, so no closed entry waits behind newer ones
  always_comb begin
    logic [HZ_ENTRIES-1:0] rotated;
    logic [HZ_IDX_W-1:0]   offset;
    for (int index = 0; index < HZ_ENTRIES; index++) begin
      rotated[index] = send_ready[HZ_IDX_W'(index) + send_pointer];
    end
    offset = '0;
    for (int index = HZ_ENTRIES - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = HZ_IDX_W'(index);
      end
    end
    send_pick = send_pointer + offset;
  end

  assign wb_cmd_grant = grants[0];
  assign fill_cmd_grant = grants[1];
  assign rmw_issue = grants[2];
  assign rmw_issue_index = rmw_pick;
  assign send_issue = grants[3];
  assign send_issue_index = send_pick;
  assign read_grant = grants[4];

  always_comb begin
    case (class_pick)
      3'd0:    cmd_next = {1'b1, wb_cmd_line, TAG_W'(0)};
      3'd1:    cmd_next = {1'b0, fill_cmd_line, TAG_ECC_FILL};
      3'd2:    cmd_next = {1'b0, hazard_line[rmw_pick], TAG_RMW_BASE + TAG_W'(rmw_pick)};
      3'd3:    cmd_next = {1'b1, hazard_line[send_pick], TAG_W'(0)};
      default: cmd_next = {1'b0, read_line, TAG_W'(read_tag)};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_pointer <= '0;
      send_pointer <= '0;
    end else begin
      if (cmd_push) begin
        class_pointer <= (class_pick == 3'd4) ? 3'd0 : class_pick + 3'd1;
      end
      if (send_issue) begin
        send_pointer <= send_pick + HZ_IDX_W'(1);
      end
    end
  end

  // command queue
  assign cmd_pop = sch_cmd_valid & sch_cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_count <= '0;
      sch_cmd_valid <= 1'b0;
    end else begin
      cmd_count <= cmd_count + 2'(cmd_push) - 2'(cmd_pop);
      sch_cmd_valid <= (cmd_count + 2'(cmd_push) - 2'(cmd_pop)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      cmd_queue[0] <= cmd_queue[1];
    end
    if (cmd_push) begin
      cmd_queue[(cmd_count - 2'(cmd_pop)) == 2'd0 ? 0 : 1] <= cmd_next[CMD_W-2:0];
    end
  end

  // the write flag is reset so that the port is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write_queue <= '0;
    end else begin
      if (cmd_pop) begin
        cmd_write_queue[0] <= cmd_write_queue[1];
      end
      if (cmd_push) begin
        cmd_write_queue[(cmd_count - 2'(cmd_pop)) == 2'd0 ? 0 : 1] <= cmd_next[CMD_W-1];
      end
    end
  end

  assign sch_cmd_write = cmd_write_queue[0];
  assign {sch_cmd_addr, sch_cmd_tag} = cmd_queue[0];

  // write jobs
  assign job_room = (job_count != 3'(JOBS));
  assign job_push = grants[0] | grants[3];
  assign job_new = {grants[0], send_pick};
  assign head_ecc = jobs[0][HZ_IDX_W];
  assign head_hazard = jobs[0][HZ_IDX_W-1:0];

  // a job starts once the scheduler has taken its command, and a beat is issued when the
  // queue will have room for it. the last beat of a data line also needs room for its check bytes
  assign write_accepted = cmd_pop & cmd_write_queue[0];
  assign in_flight = 3'(flight[0]) + 3'(flight[1]);
  assign checks_in_flight = {1'b0, flight[0] & ~flight_ecc[0] & (flight_beat[0] == 2'd3)} +
                            {1'b0, flight[1] & ~flight_ecc[1] & (flight_beat[1] == 2'd3)};
  assign data_rd_request = (job_accepted != 3'd0) & ~head_ecc & ((w_count + in_flight) < 3'd4) &
                           ((issue_beat != 2'd3) | (check_space > checks_in_flight));
  assign data_rd_row = {hazard_entry[head_hazard], issue_beat};
  assign issue = (job_accepted != 3'd0) & ((w_count + in_flight) < 3'd4) &
                 (head_ecc ? (wb_rows >= {1'b0, issue_beat, 2'b11} + 5'd1) : (data_rd_request & data_rd_grant));
  assign job_pop = issue & (issue_beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
      job_accepted <= '0;
      issue_beat <= '0;
      flight <= '0;
    end else begin
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      job_accepted <= job_accepted + 3'(write_accepted) - 3'(job_pop);
      issue_beat <= issue_beat + 2'(issue);
      flight <= {flight[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      for (int index = 0; index < JOBS - 1; index++) begin
        jobs[index] <= jobs[index + 1];
      end
    end
    if (job_push) begin
      jobs[job_count - 3'(job_pop)] <= job_new;
    end
    flight_ecc <= {flight_ecc[0], head_ecc};
    flight_beat <= {flight_beat[0], issue_beat};
    flight_hazard <= {flight_hazard[0], head_hazard};
  end

  // beats land two cycles after issue, with the macro data or the write-back line
  assign land = flight[1];
  assign land_ecc = flight_ecc[1];
  assign land_beat = flight_beat[1];
  assign land_hazard = flight_hazard[1];
  assign wb_beat = land_beat;

  wcb_ecc_enc u_encode_low (
    .data  (data_rd_data[63:0]),
    .check (land_checks[7:0])
  );

  wcb_ecc_enc u_encode_high (
    .data  (data_rd_data[127:64]),
    .check (land_checks[15:8])
  );

  always_ff @(posedge clk) begin
    if (land & ~land_ecc) begin
      case (land_beat)
        2'd0:    check_gather[15:0] <= land_checks;
        2'd1:    check_gather[31:16] <= land_checks;
        default: check_gather[47:32] <= land_checks;
      endcase
    end
  end

  // a word whose fill could not be corrected keeps its error through poisoned check bytes
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      poison_bits[8 * word +: 8] = hazard_poison[land_hazard][word] ? POISON_MASK : 8'd0;
    end
  end

  assign check_valid = land & ~land_ecc & (land_beat == 2'd3);
  assign check_bytes = {land_checks, check_gather} ^ poison_bits;
  assign check_slot = hazard_slot[land_hazard];
  assign check_sub = hazard_line[land_hazard][2:0];
  assign check_hazard = land_hazard;

  // write data queue
  assign w_new = land_ecc ? {wb_beat_data, wb_beat_mask, 1'b1, land_hazard} :
                            {data_rd_data, 16'hFFFF, 1'b0, land_hazard};
  assign w_pop = sch_wvalid & sch_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count <= '0;
      sch_wvalid <= 1'b0;
    end else begin
      w_count <= w_count + 3'(land) - 3'(w_pop);
      sch_wvalid <= (w_count + 3'(land) - 3'(w_pop)) != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      for (int index = 0; index < 3; index++) begin
        w_queue[index] <= w_queue[index + 1];
      end
    end
    if (land) begin
      w_queue[w_count - 3'(w_pop)] <= w_new;
    end
  end

  // the last flag is reset so that the port is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_last_queue <= '0;
    end else begin
      if (w_pop) begin
        for (int index = 0; index < 3; index++) begin
          w_last_queue[index] <= w_last_queue[index + 1];
        end
      end
      if (land) begin
        w_last_queue[2'(w_count - 3'(w_pop))] <= (land_beat == 2'd3);
      end
    end
  end

  assign sch_wdata = w_queue[0][W_W-1 -: 128];
  assign sch_wmask = w_queue[0][HZ_IDX_W + 16 -: 16];
  assign sch_wlast = w_last_queue[0];

  // the handshake of a line's last beat is registered before it reaches the tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
      wb_sent <= 1'b0;
    end else begin
      line_sent <= w_pop & sch_wlast & ~w_queue[0][HZ_IDX_W];
      wb_sent <= w_pop & sch_wlast & w_queue[0][HZ_IDX_W];
    end
  end

  always_ff @(posedge clk) begin
    line_sent_index <= w_queue[0][HZ_IDX_W-1:0];
  end

  assign writes_idle = (cmd_count == 2'd0) & (job_count == 3'd0) & (flight == 2'd0) & (w_count == 3'd0) &
                       ~line_sent & ~wb_sent;

endmodule
