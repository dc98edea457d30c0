// Lane read requests and response buffer

module lane_fetch
  import trsv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 running,

  // Entry at the fetch pointer
  input  logic                 fetch_valid,
  input  logic [9:0]           fetch_row,
  input  logic [9:0]           fetch_col,
  input  logic                 fetch_diag,
  input  logic                 fetch_row_first,
  input  logic                 fetch_rhs_done,
  output logic                 fetch_rhs_taken,
  output logic                 fetch_advance,

  // Crossbar read channel
  output logic                 xb_rd_req_valid,
  input  logic                 xb_rd_req_ready,
  output logic [9:0]           xb_rd_req_row,
  output logic                 xb_rd_req_hold,
  input  logic                 xb_rd_rsp_valid,
  input  logic [WORD_BITS-1:0] xb_rd_rsp_data,

  // Oldest response, consumed in request order
  output logic                 response_valid,
  output logic [WORD_BITS-1:0] response_data,
  input  logic                 response_pop,

  output logic                 fetch_idle
);

  localparam int STORE_DEPTH = READS_OUTSTANDING - 1;

  // Request register at the port, with a spare behind it so that the port's
  // ready moves only these registers

  logic       request_valid;
  logic [9:0] request_row;
  logic       request_hold;
  logic       spare_valid;
  logic [9:0] spare_row;
  logic       spare_hold;
  logic [3:0] reserved;
  logic       can_load;
  logic       want_rhs;
  logic       want_solution;
  logic       skip;
  logic       load;
  logic [9:0] load_row;
  logic       port_free;
  logic       spare_load;

  assign can_load = ~spare_valid & (reserved < 4'(READS_OUTSTANDING));
  assign want_rhs = fetch_valid & fetch_row_first & ~fetch_rhs_done;
  assign want_solution = fetch_valid & ~fetch_diag & ~want_rhs;
  assign skip = fetch_valid & fetch_diag & ~want_rhs;
  assign load = can_load & (want_rhs | want_solution);

  assign fetch_rhs_taken = load & want_rhs & ~fetch_diag;
  assign fetch_advance = (load & (want_solution | fetch_diag)) | skip;

  assign load_row = want_rhs ? fetch_row : fetch_col;
  assign port_free = ~request_valid | xb_rd_req_ready;
  assign spare_load = load & ~port_free;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_valid <= 1'b0;
    end else if (port_free) begin
      request_valid <= spare_valid | load;
    end
  end

  // Fill the spare when the port is busy, and empty it when the port frees
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load | (spare_valid & ~port_free);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      request_row <= spare_valid ? spare_row : load_row;
      request_hold <= spare_valid ? spare_hold : ~want_rhs;
    end
    if (spare_load) begin
      spare_row <= load_row;
      spare_hold <= ~want_rhs;
    end
  end

  assign xb_rd_req_valid = request_valid;
  assign xb_rd_req_row = request_row;
  assign xb_rd_req_hold = request_hold;

  // Reads reserved from request to the pop of their response

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, load} - {3'd0, response_pop};
    end
  end

  // Response port register

  logic                 response_in;
  logic [WORD_BITS-1:0] response_in_data;
  logic                 response_in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_in <= 1'b0;
    end else begin
      response_in <= xb_rd_rsp_valid;
    end
  end

  clock_gate u_response_in_gate (
    .clk         (clk),
    .enable      (xb_rd_rsp_valid),
    .test_enable (scan_en),
    .gclk        (response_in_clk)
  );

  always_ff @(posedge response_in_clk) begin
    response_in_data <= xb_rd_rsp_data;
  end

  // Responses after an abort are dropped until the next pass
  logic incoming;

  assign incoming = response_in & running;

  // Store of seven responses behind the head register

  logic [STORE_DEPTH-1:0][WORD_BITS-1:0] store_data;
  logic [2:0]                            store_read;
  logic [2:0]                            store_write;
  logic [2:0]                            store_count;
  logic                                  head_load;
  logic                                  store_push;
  logic                                  store_pop;

  assign head_load = (response_pop | ~response_valid) & ((store_count != 3'd0) | incoming);
  assign store_pop = head_load & (store_count != 3'd0);
  assign store_push = incoming & ~(head_load & (store_count == 3'd0));

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic                 entry_clk;
    logic [WORD_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push & (store_write == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= response_in_data;
    end

    assign store_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      store_read <= 3'd0;
      store_write <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (store_push) begin
        store_write <= (store_write == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_write + 3'd1;
      end
      if (store_pop) begin
        store_read <= (store_read == 3'(STORE_DEPTH - 1)) ? 3'd0 : store_read + 3'd1;
      end
      store_count <= store_count + {2'd0, store_push} - {2'd0, store_pop};
    end
  end

  // Head register, read by the broadcast stage and the row init

  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      response_valid <= 1'b0;
    end else if (head_load) begin
      response_valid <= 1'b1;
    end else if (response_pop) begin
      response_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // Decode entry number 7 as the last entry to keep the read inside the store
  logic [WORD_BITS-1:0] store_head;

  always_comb begin
    store_head = store_data[STORE_DEPTH-1];
    for (int entry = 0; entry < STORE_DEPTH - 1; entry++) begin
      if (store_read == 3'(entry)) begin
        store_head = store_data[entry];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    response_data <= (store_count != 3'd0) ? store_head : response_in_data;
  end

  assign fetch_idle = ~request_valid & ~spare_valid & ~response_valid & (store_count == 3'd0);

  // Outstanding reads, accepted and not yet answered, for the assertions only
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, request_valid & xb_rd_req_ready} - {3'd0, xb_rd_rsp_valid & (outstanding != 4'd0)};
    end
  end

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reserved <= 4'(READS_OUTSTANDING));
      assert (outstanding <= 4'(READS_OUTSTANDING));
      assert (!(store_push && store_count == 3'(STORE_DEPTH)));
      assert (!(response_pop && !response_valid));
    end
  end

endmodule
