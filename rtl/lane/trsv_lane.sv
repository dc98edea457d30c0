// Lane partition

module trsv_lane
  import trsv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // Matrix stream
  input  logic [255:0]          mat_tdata,
  input  logic                  mat_tvalid,
  input  logic                  mat_tlast,
  output logic                  mat_tready,

  // Crossbar read channel
  output logic                  xb_rd_req_valid,
  input  logic                  xb_rd_req_ready,
  output logic [ROW_BITS-1:0]   xb_rd_req_row,
  output logic                  xb_rd_req_hold,
  input  logic                  xb_rd_rsp_valid,
  input  logic [WORD_BITS-1:0]  xb_rd_rsp_data,

  // Crossbar write channel
  output logic                  xb_wr_valid,
  input  logic                  xb_wr_ready,
  output logic [ROW_BITS-1:0]   xb_wr_row,
  output logic [WORD_BITS-1:0]  xb_wr_data,

  // Pass control
  input  logic                  ctl_start,
  input  logic                  ctl_abort,
  input  logic                  ctl_dir,
  input  logic [10:0]           ctl_rows,

  // Status
  output logic                  sts_idle,
  output logic                  sts_done,
  output logic                  sts_stalled,
  output logic                  sts_error,
  output logic                  sts_issue
);

  // Worst case from the count start of a row to xb_wr_valid for it, with
  // xb_wr_ready high (t0 is the cycle in which the count starts):
  //   t0 + 6              the block's six columns have entered, the reduce enters
  //   + FMA_REDUCE_LATENCY  first sums (cycle T)
  //   + 1                 zero init and Dinv column 0 enter (s[0] bypasses)
  //   + 6                 Dinv columns 1 to 5 enter, then the final reduce
  //   + FMA_REDUCE_LATENCY  final sums
  //   + 1                 write register, xb_wr_valid
  // For a row with no off-diagonal block the reduce enters 4 cycles after
  // the init, two cycles less.
  localparam int LANE_LATENCY_MAX = 2 * FMA_REDUCE_LATENCY + 14;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Pass control registers

  logic        pass_start;
  logic        pass_abort;
  logic        pass_dir;
  logic [10:0] pass_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
    end else begin
      pass_start <= ctl_start;
      pass_abort <= ctl_abort;
    end
  end

  always_ff @(posedge clk) begin
    pass_dir <= ctl_dir;
    pass_rows <= ctl_rows;
  end

  logic clear;

  assign clear = pass_start | pass_abort;

  // Ingress

  logic                 write_half;
  logic [1:0][8:0]      entry_count;
  logic                 read_half_consumed;
  logic                 value_write;
  logic [7:0]           value_write_addr;
  logic [WORD_BITS-1:0] value_write_data;
  logic                 index_write;
  logic [7:0]           index_write_addr;
  logic [27:0]          index_write_data;
  logic                 ring_can_push;
  logic                 ring_push;
  logic [WORD_BITS-1:0] ring_push_data;
  logic [10:0]          rows_received;
  logic                 stream_ended;
  logic                 discarding;
  logic                 ingress_idle;

  lane_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .mat_tdata          (mat_tdata),
    .mat_tvalid         (mat_tvalid),
    .mat_tlast          (mat_tlast),
    .mat_tready         (mat_tready),
    .pass_start         (pass_start),
    .pass_abort         (pass_abort),
    .pass_dir           (pass_dir),
    .pass_rows          (pass_rows),
    .read_half_consumed (read_half_consumed),
    .write_half         (write_half),
    .entry_count        (entry_count),
    .value_write        (value_write),
    .value_write_addr   (value_write_addr),
    .value_write_data   (value_write_data),
    .index_write        (index_write),
    .index_write_addr   (index_write_addr),
    .index_write_data   (index_write_data),
    .ring_can_push      (ring_can_push),
    .ring_push          (ring_push),
    .ring_push_data     (ring_push_data),
    .rows_received      (rows_received),
    .stream_ended       (stream_ended),
    .discarding         (discarding),
    .ingress_idle       (ingress_idle),
    .stream_error       (sts_error)
  );

  // Buffers

  logic                 value_read;
  logic                 value_read_half;
  logic [7:0]           value_read_addr;
  logic [WORD_BITS-1:0] value_data;

  lane_value_buffer u_value_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .write_valid (value_write),
    .write_half  (write_half),
    .write_addr  (value_write_addr),
    .write_data  (value_write_data),
    .read_valid  (value_read),
    .read_half   (value_read_half),
    .read_addr   (value_read_addr),
    .read_data   (value_data)
  );

  logic        index_read;
  logic        index_read_half;
  logic [7:0]  index_read_addr;
  logic        index_granted;
  logic        entry_valid;
  logic        entry_half;
  logic [27:0] entry_data;

  lane_index_buffer u_index_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .clear        (clear),
    .write_valid  (index_write),
    .write_half   (write_half),
    .write_addr   (index_write_addr),
    .write_data   (index_write_data),
    .read_request (index_read),
    .read_half    (index_read_half),
    .read_addr    (index_read_addr),
    .read_granted (index_granted),
    .entry_valid  (entry_valid),
    .entry_half   (entry_half),
    .entry_data   (entry_data)
  );

  logic                 ring_read;
  logic                 ring_word_ready;
  logic                 ring_idle;
  logic [WORD_BITS-1:0] ring_data;

  lane_diag_ring u_diag_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .clear      (clear),
    .push_valid (ring_push),
    .push_data  (ring_push_data),
    .can_push   (ring_can_push),
    .read_valid (ring_read),
    .word_ready (ring_word_ready),
    .read_data  (ring_data),
    .ring_idle  (ring_idle)
  );

  // Entry queue

  logic       head_valid;
  logic [9:0] head_row;
  logic [2:0] head_rsize;
  logic [2:0] head_ncols;
  logic       head_diag;
  logic       head_half;
  logic [7:0] head_base;
  logic       next_valid;
  logic       next_diag;
  logic       queue_pop;
  logic       queue_idle;
  logic       fetch_valid;
  logic [9:0] fetch_row;
  logic [9:0] fetch_col;
  logic       fetch_diag;
  logic       fetch_row_first;
  logic       fetch_rhs_done;
  logic       fetch_rhs_taken;
  logic       fetch_advance;

  lane_entry_queue u_entry_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .write_half         (write_half),
    .entry_count        (entry_count),
    .read_half_consumed (read_half_consumed),
    .index_read         (index_read),
    .index_read_half    (index_read_half),
    .index_read_addr    (index_read_addr),
    .index_granted      (index_granted),
    .entry_valid        (entry_valid),
    .entry_half         (entry_half),
    .entry_data         (entry_data),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_rsize         (head_rsize),
    .head_ncols         (head_ncols),
    .head_diag          (head_diag),
    .head_half          (head_half),
    .head_base          (head_base),
    .next_valid         (next_valid),
    .next_diag          (next_diag),
    .pop                (queue_pop),
    .fetch_valid        (fetch_valid),
    .fetch_row          (fetch_row),
    .fetch_col          (fetch_col),
    .fetch_diag         (fetch_diag),
    .fetch_row_first    (fetch_row_first),
    .fetch_rhs_done     (fetch_rhs_done),
    .fetch_rhs_taken    (fetch_rhs_taken),
    .fetch_advance      (fetch_advance),
    .queue_idle         (queue_idle)
  );

  // Fetch

  logic                 running;
  logic                 response_valid;
  logic [WORD_BITS-1:0] response_data;
  logic                 response_pop;
  logic                 fetch_idle;

  lane_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .running         (running),
    .fetch_valid     (fetch_valid),
    .fetch_row       (fetch_row),
    .fetch_col       (fetch_col),
    .fetch_diag      (fetch_diag),
    .fetch_row_first (fetch_row_first),
    .fetch_rhs_done  (fetch_rhs_done),
    .fetch_rhs_taken (fetch_rhs_taken),
    .fetch_advance   (fetch_advance),
    .xb_rd_req_valid (xb_rd_req_valid),
    .xb_rd_req_ready (xb_rd_req_ready),
    .xb_rd_req_row   (xb_rd_req_row),
    .xb_rd_req_hold  (xb_rd_req_hold),
    .xb_rd_rsp_valid (xb_rd_rsp_valid),
    .xb_rd_rsp_data  (xb_rd_rsp_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_pop    (response_pop),
    .fetch_idle      (fetch_idle)
  );

  // Sequencer

  logic       head_load;
  logic [2:0] head_element;
  logic       pipe_load;
  logic       stage_load;
  logic [1:0] stage_mode;
  logic [2:0] stage_element;
  logic       sum_capture;
  logic       entry_load;
  logic       entry_bypass;
  logic       entry_from_ring;
  logic       op_load;
  logic [1:0] op_kind;
  logic       op_set;
  logic [2:0] op_slot;
  logic       init_load;
  logic       init_set;
  logic       init_zero;
  logic       sum_valid;
  logic [1:0] set_free;
  logic       final_capture;
  logic [9:0] final_row;
  logic [2:0] final_rsize;
  logic       write_accepted;
  logic       writeback_idle;
  logic       tail_entry;

  lane_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .pass_abort      (pass_abort),
    .write_half      (write_half),
    .stream_ended    (stream_ended),
    .rows_received   (rows_received),
    .ingress_idle    (ingress_idle),
    .discarding      (discarding),
    .head_valid      (head_valid),
    .head_row        (head_row),
    .head_rsize      (head_rsize),
    .head_ncols      (head_ncols),
    .head_diag       (head_diag),
    .head_half       (head_half),
    .head_base       (head_base),
    .next_valid      (next_valid),
    .next_diag       (next_diag),
    .queue_idle      (queue_idle),
    .queue_pop       (queue_pop),
    .response_valid  (response_valid),
    .fetch_idle      (fetch_idle),
    .response_pop    (response_pop),
    .running         (running),
    .value_read      (value_read),
    .value_read_half (value_read_half),
    .value_read_addr (value_read_addr),
    .ring_word_ready (ring_word_ready),
    .ring_idle       (ring_idle),
    .ring_read       (ring_read),
    .head_load       (head_load),
    .head_element    (head_element),
    .pipe_load       (pipe_load),
    .stage_load      (stage_load),
    .stage_mode      (stage_mode),
    .stage_element   (stage_element),
    .sum_capture     (sum_capture),
    .entry_load      (entry_load),
    .entry_bypass    (entry_bypass),
    .entry_from_ring (entry_from_ring),
    .op_load         (op_load),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_slot         (op_slot),
    .init_load       (init_load),
    .init_set        (init_set),
    .init_zero       (init_zero),
    .sum_valid       (sum_valid),
    .set_free        (set_free),
    .final_capture   (final_capture),
    .final_row       (final_row),
    .final_rsize     (final_rsize),
    .write_accepted  (write_accepted),
    .writeback_idle  (writeback_idle),
    .sts_issue       (sts_issue),
    .sts_stalled     (sts_stalled),
    .sts_done        (sts_done),
    .sts_idle        (sts_idle),
    .tail_entry      (tail_entry)
  );

  // Operands and FMA rows

  logic [WORD_BITS-1:0]              op_a;
  logic [ROWS-1:0][ELEMENT_BITS-1:0] op_x;
  logic                              sum_set;
  logic [WORD_BITS-1:0]              sum_data;

  lane_broadcast u_broadcast (
    .clk             (clk),
    .scan_en         (scan_en),
    .response_data   (response_data),
    .head_load       (head_load),
    .head_element    (head_element),
    .pipe_load       (pipe_load),
    .stage_load      (stage_load),
    .stage_mode      (stage_mode),
    .stage_element   (stage_element),
    .sum_capture     (sum_capture),
    .sum_data        (sum_data),
    .entry_load      (entry_load),
    .entry_bypass    (entry_bypass),
    .entry_from_ring (entry_from_ring),
    .value_data      (value_data),
    .ring_data       (ring_data),
    .op_a            (op_a),
    .op_x            (op_x)
  );

  lane_fma_array u_fma_array (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .op_load   (op_load),
    .op_kind   (op_kind),
    .op_set    (op_set),
    .op_slot   (op_slot),
    .op_a      (op_a),
    .op_x      (op_x),
    .init_load (init_load),
    .init_set  (init_set),
    .init_zero (init_zero),
    .init_data (response_data),
    .sum_valid (sum_valid),
    .sum_set   (sum_set),
    .sum_data  (sum_data),
    .set_free  (set_free)
  );

  // Writeback

  lane_writeback u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .abort          (pass_abort),
    .capture        (final_capture),
    .capture_row    (final_row),
    .capture_rsize  (final_rsize),
    .sum_data       (sum_data),
    .xb_wr_valid    (xb_wr_valid),
    .xb_wr_ready    (xb_wr_ready),
    .xb_wr_row      (xb_wr_row),
    .xb_wr_data     (xb_wr_data),
    .write_accepted (write_accepted),
    .writeback_idle (writeback_idle)
  );

  // Latency of each row, from the start of its count to its write at the
  // port. A row whose window sees the write channel held back is not
  // checked. These registers feed assertions only.

  localparam int WINDOWS = 4;

  logic [15:0]              cycle_count;
  logic [WINDOWS-1:0][15:0] window_start;
  logic [WINDOWS-1:0]       window_held;
  logic [1:0]               window_first;
  logic [1:0]               window_next;
  logic [2:0]               window_count;
  logic                     write_valid_last;
  logic                     write_accepted_last;
  logic                     write_presented;
  logic [15:0]              latency;

  assign write_presented = xb_wr_valid & (~write_valid_last | write_accepted_last);
  assign latency = cycle_count - window_start[window_first];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      write_valid_last <= 1'b0;
      write_accepted_last <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      write_valid_last <= xb_wr_valid;
      write_accepted_last <= write_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      window_first <= 2'd0;
      window_next <= 2'd0;
      window_count <= 3'd0;
      window_held <= '0;
    end else begin
      if (xb_wr_valid && !xb_wr_ready) begin
        window_held <= '1;
      end
      if (tail_entry) begin
        window_start[window_next] <= cycle_count;
        window_held[window_next] <= 1'b0;
        window_next <= window_next + 2'd1;
      end
      if (write_presented && window_count != 3'd0) begin
        window_first <= window_first + 2'd1;
      end
      window_count <= window_count + {2'd0, tail_entry} - {2'd0, write_presented & (window_count != 3'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_presented && window_count != 3'd0 && !window_held[window_first] && latency > 16'(LANE_LATENCY_MAX)));
      assert (!(tail_entry && window_count == 3'(WINDOWS)));
    end
  end

  // scan_in and the spare sum fields are unused in RTL
  logic unused;

  assign unused = (^scan_in) ^ sum_set;

endmodule
