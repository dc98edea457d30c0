// Crossbar between lane ports and store banks

module crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lane_enable,

  // Lane read channels
  input  logic [3:0]        rd_req_valid,
  output logic [3:0]        rd_req_ready,
  input  logic [3:0][9:0]   rd_req_row,
  input  logic [3:0]        rd_req_hold,
  output logic [3:0]        rd_rsp_valid,
  output logic [3:0][191:0] rd_rsp_data,

  // Lane write channels
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][9:0]   wr_row,
  input  logic [3:0][191:0] wr_data,

  // Head reads for the dispatcher
  output logic [3:0]        head_valid,
  output logic [3:0][9:0]   head_row,
  output logic [3:0]        head_hold,
  input  logic [3:0]        head_release,
  output logic [3:0]        head_new,

  // Lane writes entering the banks
  output logic [3:0]        written_valid,
  output logic [3:0][7:0]   written_word,
  output logic              write_pending,
  output logic              idle,

  // Load and unload port, used only outside run
  input  logic              host_active,
  input  logic              host_write_valid,
  input  logic [9:0]        host_write_row,
  input  logic [191:0]      host_write_data,
  input  logic              host_read_valid,
  input  logic [9:0]        host_read_row,
  output logic              host_read_data_valid,
  output logic [191:0]      host_read_data,

  // Store banks
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][191:0] bank_wdata,
  input  logic [3:0][191:0] bank_rdata
);

  logic [3:0]        write_head_valid;
  logic [3:0][9:0]   write_head_row;
  logic [3:0][191:0] write_head_data;
  logic [3:0]        write_taken;
  logic [3:0]        read_taken;
  logic [3:0]        read_request;

  logic [3:0][3:0]   bank_write_request;
  logic [3:0][3:0]   bank_read_request;
  logic [3:0][3:0]   bank_write_grant;
  logic [3:0][3:0]   bank_read_grant;
  logic [3:0]        bank_write_any;
  logic [3:0]        host_write_here;
  logic [3:0]        host_read_here;
  logic [3:0]        access_next;
  logic [3:0]        write_next;
  logic [3:0]        lane_write_next;
  logic [3:0][7:0]   addr_next;
  logic [3:0][191:0] wdata_next;
  logic [3:0][1:0]   read_lane_next;

  logic [3:0]        tag_lane_valid [3];
  logic [3:0][1:0]   tag_lane [3];
  logic [3:0]        tag_host [3];

  logic [3:0]        response_next;
  logic [3:0][191:0] response_data_next;

  // Queue each lane's writes and reads. A write once taken always reaches its
  // bank, while reads are served only in run and their queues are emptied outside it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_queue
    two_entry_queue #(
      .WIDTH (10 + 192)
    ) u_write_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (1'b1),
      .in_valid  (wr_valid[lane]),
      .in_ready  (wr_ready[lane]),
      .in_data   ({wr_row[lane], wr_data[lane]}),
      .out_valid (write_head_valid[lane]),
      .out_ready (write_taken[lane]),
      .out_data  ({write_head_row[lane], write_head_data[lane]})
    );

    head_queue #(
      .WIDTH (11),
      .DEPTH (trsv_pkg::READS_OUTSTANDING)
    ) u_read_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (~lane_enable),
      .in_valid   (rd_req_valid[lane]),
      .in_ready   (rd_req_ready[lane]),
      .in_data    ({rd_req_hold[lane], rd_req_row[lane]}),
      .head_valid (head_valid[lane]),
      .head_data  ({head_hold[lane], head_row[lane]}),
      .head_taken (read_taken[lane])
    );
  end

  // Request with the head read of each lane only, so that responses return in
  // request order; a held head waits for its release
  assign read_request = head_valid & (~head_hold | head_release) & {4{lane_enable & ~host_active}};

  // Mark a head that arrived by a shift, whose scoreboard lookup is not ready yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_new <= '0;
    end else begin
      head_new <= read_taken;
    end
  end

  // Sort requests by bank. Lanes stand aside for the whole load or unload, so
  // that the host access never enters lane arbitration.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      host_write_here[b] = host_write_valid & (host_write_row[1:0] == 2'(b));
      host_read_here[b] = host_read_valid & (host_read_row[1:0] == 2'(b));
      for (int lane = 0; lane < 4; lane++) begin
        bank_write_request[b][lane] = write_head_valid[lane]
                                    & (write_head_row[lane][1:0] == 2'(b))
                                    & ~host_active;
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_write_any[b] = |bank_write_request[b];
      for (int lane = 0; lane < 4; lane++) begin
        bank_read_request[b][lane] = read_request[lane] & (head_row[lane][1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (host_write_valid || host_read_valid)) begin
      assert (host_active);
    end
  end

  // Arbitrate per bank. Reads are arbitrated beside the writes and a bank with
  // a write drops its read grant, which keeps the write decode out of the read
  // arbiter's path; the read pointer moves only on a served grant.
  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    logic [3:0] read_winner;

    round_robin u_write_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_write_request[b]),
      .served  (1'b1),
      .grant   (bank_write_grant[b])
    );

    round_robin u_read_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_read_request[b]),
      .served  (~bank_write_any[b]),
      .grant   (read_winner)
    );

    assign bank_read_grant[b] = read_winner & {4{~bank_write_any[b]}};
  end

  // Take granted heads off their queues
  always_comb begin
    write_taken = '0;
    read_taken = '0;
    for (int b = 0; b < 4; b++) begin
      write_taken = write_taken | bank_write_grant[b];
      read_taken = read_taken | bank_read_grant[b];
    end
  end

  // Select each bank's access
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_write_next[b] = |bank_write_grant[b];
      write_next[b] = host_write_here[b] | lane_write_next[b];
      access_next[b] = write_next[b] | host_read_here[b] | (|bank_read_grant[b]);
      addr_next[b] = '0;
      wdata_next[b] = '0;
      read_lane_next[b] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_write_grant[b][lane]) begin
          addr_next[b] = addr_next[b] | write_head_row[lane][9:2];
          wdata_next[b] = wdata_next[b] | write_head_data[lane];
        end
        if (bank_read_grant[b][lane]) begin
          addr_next[b] = addr_next[b] | head_row[lane][9:2];
          read_lane_next[b] = read_lane_next[b] | 2'(lane);
        end
      end
      if (host_write_here[b]) begin
        addr_next[b] = host_write_row[9:2];
        wdata_next[b] = host_write_data;
      end
      if (host_read_here[b]) begin
        addr_next[b] = host_read_row[9:2];
      end
    end
  end

  // Register the bank side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      written_valid <= '0;
    end else begin
      bank_ce <= access_next;
      bank_we <= write_next;
      written_valid <= lane_write_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= addr_next;
  end

  // Keep a copy of the word for the scoreboard, apart from the one at the macros
  always_ff @(posedge clk) begin
    written_word <= addr_next;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_data
    logic data_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_next[b]),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    logic [191:0] data_q;

    always_ff @(posedge data_clk) begin
      data_q <= wdata_next[b];
    end

    assign bank_wdata[b] = data_q;
  end

  // Follow each read to its data, two edges behind the bank register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_lane_valid[stage] <= '0;
        tag_host[stage] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        tag_lane_valid[0][b] <= |bank_read_grant[b];
      end
      tag_host[0] <= host_read_here;
      tag_lane_valid[1] <= tag_lane_valid[0];
      tag_host[1] <= tag_host[0];
      tag_lane_valid[2] <= tag_lane_valid[1];
      tag_host[2] <= tag_host[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[0] <= read_lane_next;
    tag_lane[1] <= tag_lane[0];
    tag_lane[2] <= tag_lane[1];
  end

  // Route read data to the lanes; reads granted before an abort still answer
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      response_next[lane] = 1'b0;
      response_data_next[lane] = '0;
      for (int b = 0; b < 4; b++) begin
        if (tag_lane_valid[2][b] && tag_lane[2][b] == 2'(lane)) begin
          response_next[lane] = 1'b1;
          response_data_next[lane] = response_data_next[lane] | bank_rdata[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_rsp_valid <= '0;
    end else begin
      rd_rsp_valid <= response_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_response
    logic response_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (response_next[lane]),
      .test_enable (scan_en),
      .gclk        (response_clk)
    );

    logic [191:0] data_q;

    always_ff @(posedge response_clk) begin
      data_q <= response_data_next[lane];
    end

    assign rd_rsp_data[lane] = data_q;
  end

  // Return read data to the unloader
  always_comb begin
    host_read_data_valid = |tag_host[2];
    host_read_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (tag_host[2][b]) begin
        host_read_data = host_read_data | bank_rdata[b];
      end
    end
  end

  // Report lane activity; load and unload accesses are tracked by their own units
  assign write_pending = |wr_valid | |write_head_valid | |written_valid;
  assign idle = ~|write_head_valid
              & ~|head_valid
              & ~|written_valid
              & ~|tag_lane_valid[0]
              & ~|tag_lane_valid[1]
              & ~|tag_lane_valid[2]
              & ~|rd_rsp_valid;

endmodule
