// NEAP-TRSV top level

module neap_trsv (
  input  logic         clk,
  input  logic         rst_n,

  // Matrix streams
  input  logic [255:0] mat0_tdata,
  input  logic         mat0_tvalid,
  input  logic         mat0_tlast,
  output logic         mat0_tready,
  input  logic [255:0] mat1_tdata,
  input  logic         mat1_tvalid,
  input  logic         mat1_tlast,
  output logic         mat1_tready,
  input  logic [255:0] mat2_tdata,
  input  logic         mat2_tvalid,
  input  logic         mat2_tlast,
  output logic         mat2_tready,
  input  logic [255:0] mat3_tdata,
  input  logic         mat3_tvalid,
  input  logic         mat3_tlast,
  output logic         mat3_tready,

  // Right-hand side and solution streams
  input  logic [255:0] rhs_tdata,
  input  logic         rhs_tvalid,
  input  logic         rhs_tlast,
  output logic         rhs_tready,
  output logic [255:0] sol_tdata,
  output logic         sol_tvalid,
  output logic         sol_tlast,
  input  logic         sol_tready,

  // Memory return bus
  input  logic [511:0] mrb_in_data,
  input  logic [39:0]  mrb_in_ctrl,
  output logic [511:0] mrb_out_data,
  output logic [39:0]  mrb_out_ctrl,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic         ahb_write,
  input  logic         ahb_ready,
  input  logic [31:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [trsv_pkg::TOP_CHAINS-1:0] scan_in,
  output logic [trsv_pkg::TOP_CHAINS-1:0] scan_out
);

  import trsv_pkg::*;

  // Carry matrix beats up to the nop bit, the rest is reserved
  localparam int MAT_BITS = BEAT_NOP + 1;
  localparam int RHS_BITS = BEAT_ROW_LSB + ROW_BITS;

  logic              core_rst_n;
  logic              port_rst_n;
  logic [3:0]        lane_rst_n;
  logic              clk_crossing_rst_n;
  logic              host_rst_n;
  logic              core_reset_seen;
  logic              hclk_core_rst_n;
  logic              hclk_crossing_rst_n;

  logic [3:0][255:0] port_mat_tdata;
  logic [3:0]        port_mat_tvalid;
  logic [3:0]        port_mat_tlast;
  logic [3:0]        slice_mat_tready;
  logic [3:0]        mat_open;
  logic [3:0]        mat_open_next;
  logic [3:0][MAT_BITS-1:0] lane_mat_tdata;
  logic [3:0]        lane_mat_tvalid;
  logic [3:0]        lane_mat_tlast;
  logic [3:0]        lane_mat_tready;

  logic [3:0]        rd_req_valid;
  logic [3:0]        rd_req_ready;
  logic [3:0][9:0]   rd_req_row;
  logic [3:0]        rd_req_hold;
  logic [3:0]        rd_rsp_valid;
  logic [3:0][191:0] rd_rsp_data;
  logic [3:0]        wr_valid;
  logic [3:0]        wr_ready;
  logic [3:0][9:0]   wr_row;
  logic [3:0][191:0] wr_data;

  logic              ctl_start;
  logic              ctl_abort;
  logic              ctl_dir;
  logic [10:0]       ctl_rows;
  logic [3:0]        sts_idle;
  logic [3:0]        sts_done;
  logic [3:0]        sts_stalled;
  logic [3:0]        sts_error;
  logic [3:0]        sts_issue;

  logic              lane_enable;
  logic [3:0]        head_valid;
  logic [3:0][9:0]   head_row;
  logic [3:0]        head_hold;
  logic [3:0]        head_release;
  logic [3:0]        head_new;
  logic [3:0]        written_valid;
  logic [3:0][7:0]   written_word;
  logic              write_pending;
  logic              crossbar_idle;

  logic              host_write_valid;
  logic [9:0]        host_write_row;
  logic [191:0]      host_write_data;
  logic              host_read_valid;
  logic [9:0]        host_read_row;
  logic              host_read_data_valid;
  logic [191:0]      host_read_data;

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][191:0] bank_wdata;
  logic [3:0][191:0] bank_rdata;

  logic              rhs_slice_enable;
  logic              slice_rhs_tready;
  logic [RHS_BITS-1:0] load_beat_data;
  logic              load_beat_valid;
  logic              load_beat_last;
  logic              load_beat_ready;
  logic              load_start;
  logic              load_abort;
  logic              loading;
  logic              discarding;
  logic              load_done;

  logic              unload_start;
  logic [10:0]       unload_rows;
  logic              unload_active;
  logic              unload_beat_valid;
  logic [RHS_BITS-1:0] unload_beat_data;
  logic              unload_beat_last;
  logic              unload_beat_ready;
  logic              sol_slice_empty;
  logic              slice_sol_tvalid;
  logic [RHS_BITS-1:0] slice_sol_tdata;
  logic              unload_last_sent;

  logic              command_send;
  logic [15:0]       command_payload;
  logic              command_busy;
  logic              command_valid;
  logic [15:0]       command;

  logic              core_busy;
  logic              command_start;
  logic              run_end;
  logic              run_finished;
  logic [31:0]       run_cycles;
  logic [31:0]       run_columns;
  logic [10:0]       run_rows;
  logic              unloaded;
  logic              deadlock;
  logic              stream_error;
  logic [1023:0]     row_ready;

  logic              busy_seen;
  logic              unloading_seen;
  logic              snapshot_event;
  logic              snapshot_finished;
  logic              snapshot_reported;
  logic [31:0]       snapshot_cycles;
  logic [31:0]       snapshot_columns;
  logic [10:0]       snapshot_rows;
  logic              unloaded_event;
  logic              deadlock_event;
  logic              stream_event;

  // Synchronize and distribute the resets
  reset_control u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .lane_rst_n          (lane_rst_n),
    .clk_crossing_rst_n  (clk_crossing_rst_n),
    .host_rst_n          (host_rst_n),
    .core_reset_seen     (core_reset_seen),
    .hclk_core_rst_n     (hclk_core_rst_n),
    .hclk_crossing_rst_n (hclk_crossing_rst_n)
  );

  // Hold every stream handshake output low in core reset and in test mode
  logic port_enable;

  assign port_enable = port_rst_n & ~test_mode;

  // Slice the matrix streams
  assign port_mat_tdata = {mat3_tdata, mat2_tdata, mat1_tdata, mat0_tdata};
  assign port_mat_tvalid = {mat3_tvalid, mat2_tvalid, mat1_tvalid, mat0_tvalid};
  assign port_mat_tlast = {mat3_tlast, mat2_tlast, mat1_tlast, mat0_tlast};
  assign mat0_tready = slice_mat_tready[0] & port_enable;
  assign mat1_tready = slice_mat_tready[1] & port_enable;
  assign mat2_tready = slice_mat_tready[2] & port_enable;
  assign mat3_tready = slice_mat_tready[3] & port_enable;

  // Open each stream with ctl_start, which also opens the discard of a
  // command aborted before its run, and close it as the slice takes its tlast
  // at the pin. tready then falls in the next cycle, so a slice never takes
  // beats of the next command ahead of its start.
  assign mat_open_next = ({4{ctl_start}} | mat_open) & ~(port_mat_tvalid & slice_mat_tready & port_mat_tlast);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mat_open <= '0;
    end else begin
      mat_open <= mat_open_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mat_slice
    stream_slice #(
      .WIDTH         (MAT_BITS),
      .CLOSE_AT_LAST (1'b0)
    ) u_slice (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .enable   (mat_open_next[lane]),
      .s_tdata  (port_mat_tdata[lane][MAT_BITS-1:0]),
      .s_tvalid (port_mat_tvalid[lane]),
      .s_tlast  (port_mat_tlast[lane]),
      .s_tready (slice_mat_tready[lane]),
      .m_tdata  (lane_mat_tdata[lane]),
      .m_tvalid (lane_mat_tvalid[lane]),
      .m_tlast  (lane_mat_tlast[lane]),
      .m_tready (lane_mat_tready[lane])
    );
  end

  // Place the lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    trsv_lane u_lane (
      .clk             (clk),
      .rst_n           (lane_rst_n[lane]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[LANE_CHAINS*lane +: LANE_CHAINS]),
      .scan_out        (scan_out[LANE_CHAINS*lane +: LANE_CHAINS]),
      .mat_tdata       ({{(256 - MAT_BITS){1'b0}}, lane_mat_tdata[lane]}),
      .mat_tvalid      (lane_mat_tvalid[lane]),
      .mat_tlast       (lane_mat_tlast[lane]),
      .mat_tready      (lane_mat_tready[lane]),
      .xb_rd_req_valid (rd_req_valid[lane]),
      .xb_rd_req_ready (rd_req_ready[lane]),
      .xb_rd_req_row   (rd_req_row[lane]),
      .xb_rd_req_hold  (rd_req_hold[lane]),
      .xb_rd_rsp_valid (rd_rsp_valid[lane]),
      .xb_rd_rsp_data  (rd_rsp_data[lane]),
      .xb_wr_valid     (wr_valid[lane]),
      .xb_wr_ready     (wr_ready[lane]),
      .xb_wr_row       (wr_row[lane]),
      .xb_wr_data      (wr_data[lane]),
      .ctl_start       (ctl_start),
      .ctl_abort       (ctl_abort),
      .ctl_dir         (ctl_dir),
      .ctl_rows        (ctl_rows),
      .sts_idle        (sts_idle[lane]),
      .sts_done        (sts_done[lane]),
      .sts_stalled     (sts_stalled[lane]),
      .sts_error       (sts_error[lane]),
      .sts_issue       (sts_issue[lane])
    );
  end

  // Tie off the top chains, which are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:4*LANE_CHAINS] = '0;

  // Collect the inputs that have no function in RTL: reserved beat bits,
  // AHB attributes, upper address bits and the top chain inputs
  logic unused_inputs;

  assign unused_inputs = ^{rhs_tdata[255:RHS_BITS],
                           mat0_tdata[255:MAT_BITS],
                           mat1_tdata[255:MAT_BITS],
                           mat2_tdata[255:MAT_BITS],
                           mat3_tdata[255:MAT_BITS],
                           ahb_addr[31:8],
                           ahb_burst,
                           ahb_prot,
                           scan_in[TOP_CHAINS-1:4*LANE_CHAINS]};

  // Connect the lane ports to the store
  crossbar u_crossbar (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .lane_enable          (lane_enable),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_row           (rd_req_row),
    .rd_req_hold          (rd_req_hold),
    .rd_rsp_valid         (rd_rsp_valid),
    .rd_rsp_data          (rd_rsp_data),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_row               (wr_row),
    .wr_data              (wr_data),
    .head_valid           (head_valid),
    .head_row             (head_row),
    .head_hold            (head_hold),
    .head_release         (head_release),
    .head_new             (head_new),
    .written_valid        (written_valid),
    .written_word         (written_word),
    .write_pending        (write_pending),
    .idle                 (crossbar_idle),
    .host_active          (loading | unload_active),
    .host_write_valid     (host_write_valid),
    .host_write_row       (host_write_row),
    .host_write_data      (host_write_data),
    .host_read_valid      (host_read_valid),
    .host_read_row        (host_read_row),
    .host_read_data_valid (host_read_data_valid),
    .host_read_data       (host_read_data),
    .bank_ce              (bank_ce),
    .bank_we              (bank_we),
    .bank_addr            (bank_addr),
    .bank_wdata           (bank_wdata),
    .bank_rdata           (bank_rdata)
  );

  solution_store u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  // Load the right-hand side
  assign rhs_tready = slice_rhs_tready & port_enable;

  stream_slice #(
    .WIDTH         (RHS_BITS),
    .CLOSE_AT_LAST (1'b1)
  ) u_rhs_slice (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .enable   (rhs_slice_enable),
    .s_tdata  (rhs_tdata[RHS_BITS-1:0]),
    .s_tvalid (rhs_tvalid),
    .s_tlast  (rhs_tlast),
    .s_tready (slice_rhs_tready),
    .m_tdata  (load_beat_data),
    .m_tvalid (load_beat_valid),
    .m_tlast  (load_beat_last),
    .m_tready (load_beat_ready)
  );

  rhs_loader u_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_load   (load_start),
    .abort_load   (load_abort),
    .loading      (loading),
    .discarding   (discarding),
    .done         (load_done),
    .slice_enable (rhs_slice_enable),
    .beat_valid   (load_beat_valid),
    .beat_data    (load_beat_data),
    .beat_last    (load_beat_last),
    .beat_ready   (load_beat_ready),
    .write_valid  (host_write_valid),
    .write_row    (host_write_row),
    .write_data   (host_write_data)
  );

  // Unload the solution
  solution_unloader u_unloader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (unload_start),
    .rows       (unload_rows),
    .active     (unload_active),
    .read_valid (host_read_valid),
    .read_row   (host_read_row),
    .data_valid (host_read_data_valid),
    .data       (host_read_data),
    .beat_valid (unload_beat_valid),
    .beat_data  (unload_beat_data),
    .beat_last  (unload_beat_last),
    .beat_ready (unload_beat_ready)
  );

  stream_output_slice #(
    .WIDTH (RHS_BITS)
  ) u_sol_slice (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .s_tdata  (unload_beat_data),
    .s_tvalid (unload_beat_valid),
    .s_tlast  (unload_beat_last),
    .s_tready (unload_beat_ready),
    .m_tdata  (slice_sol_tdata),
    .m_tvalid (slice_sol_tvalid),
    .m_tlast  (sol_tlast),
    .m_tready (sol_tready),
    .empty    (sol_slice_empty)
  );

  assign sol_tdata = {{(256 - RHS_BITS){1'b0}}, slice_sol_tdata};
  assign sol_tvalid = slice_sol_tvalid & port_enable;
  assign unload_last_sent = sol_tvalid & sol_tready & sol_tlast;

  // Control the pass
  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .command_valid    (command_valid),
    .command          (command),
    .ctl_start        (ctl_start),
    .ctl_abort        (ctl_abort),
    .ctl_dir          (ctl_dir),
    .ctl_rows         (ctl_rows),
    .sts_idle         (sts_idle),
    .sts_done         (sts_done),
    .sts_stalled      (sts_stalled),
    .sts_error        (sts_error),
    .sts_issue        (sts_issue),
    .lane_enable      (lane_enable),
    .head_valid       (head_valid),
    .head_row         (head_row),
    .head_hold        (head_hold),
    .head_release     (head_release),
    .head_new         (head_new),
    .written_valid    (written_valid),
    .written_word     (written_word),
    .write_pending    (write_pending),
    .crossbar_idle    (crossbar_idle),
    .load_start       (load_start),
    .load_abort       (load_abort),
    .loading          (loading),
    .discarding       (discarding),
    .load_done        (load_done),
    .unload_start     (unload_start),
    .unload_rows      (unload_rows),
    .unload_active    (unload_active | ~sol_slice_empty),
    .unload_last_sent (unload_last_sent),
    .busy             (core_busy),
    .command_start    (command_start),
    .run_end          (run_end),
    .run_finished     (run_finished),
    .run_cycles       (run_cycles),
    .run_columns      (run_columns),
    .run_rows         (run_rows),
    .unloaded         (unloaded),
    .deadlock         (deadlock),
    .stream_error     (stream_error),
    .row_ready        (row_ready)
  );

  // Cross between clk and hclk
  command_crossing #(
    .WIDTH (16)
  ) u_command_crossing (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_crossing_rst_n),
    .send          (command_send),
    .payload       (command_payload),
    .busy          (command_busy),
    .clk           (clk),
    .clk_rst_n     (clk_crossing_rst_n),
    .command_valid (command_valid),
    .command       (command)
  );

  status_crossing u_status_crossing (
    .clk               (clk),
    .clk_rst_n         (core_rst_n),
    .report_rst_n      (clk_crossing_rst_n),
    .busy              (core_busy),
    .unloading         (unload_active | ~sol_slice_empty),
    .command_start     (command_start),
    .run_end           (run_end),
    .run_finished      (run_finished),
    .run_cycles        (run_cycles),
    .run_columns       (run_columns),
    .run_rows          (run_rows),
    .unloaded          (unloaded),
    .deadlock          (deadlock),
    .stream_error      (stream_error),
    .hclk              (hclk),
    .hclk_rst_n        (hclk_core_rst_n),
    .busy_seen         (busy_seen),
    .unloading_seen    (unloading_seen),
    .snapshot_event    (snapshot_event),
    .snapshot_reported (snapshot_reported),
    .snapshot_finished (snapshot_finished),
    .snapshot_cycles   (snapshot_cycles),
    .snapshot_columns  (snapshot_columns),
    .snapshot_rows     (snapshot_rows),
    .unloaded_event    (unloaded_event),
    .deadlock_event    (deadlock_event),
    .stream_event      (stream_event)
  );

  // Serve the registers
  ahb_registers u_registers (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .host_rst_n        (host_rst_n),
    .crossing_rst_n    (hclk_crossing_rst_n),
    .core_reset        (core_reset_seen),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr[7:0]),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_rdata         (ahb_rdata),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .irq               (irq),
    .command_send      (command_send),
    .command_payload   (command_payload),
    .command_busy      (command_busy),
    .core_busy         (busy_seen),
    .core_unloading    (unloading_seen),
    .snapshot_event    (snapshot_event),
    .snapshot_reported (snapshot_reported),
    .snapshot_finished (snapshot_finished),
    .snapshot_cycles   (snapshot_cycles),
    .snapshot_columns  (snapshot_columns),
    .snapshot_rows     (snapshot_rows),
    .unloaded_event    (unloaded_event),
    .deadlock_event    (deadlock_event),
    .stream_event      (stream_event)
  );

  // Top latency: a row is ready at most TOP_LATENCY_MAX edges after its write is
  // first offered at a lane port. Three edges take it through the lane queue,
  // the bank register and the bank, and up to three more go to other lanes'
  // writes to the same bank, granted ahead of it by the round robin.
  localparam int TOP_LATENCY_MAX = 6;

  for (genvar lane = 0; lane < 4; lane++) begin : g_latency_check
    assert property (@(posedge clk) disable iff (!core_rst_n)
      ($past(wr_valid[lane], TOP_LATENCY_MAX)
       && !($past(wr_valid[lane], TOP_LATENCY_MAX + 1) && !$past(wr_ready[lane], TOP_LATENCY_MAX + 1))
       && $past(lane_enable, TOP_LATENCY_MAX)
       && lane_enable)
      |-> row_ready[$past(wr_row[lane], TOP_LATENCY_MAX)]);
  end

  // Pass the memory return bus through
  passthrough u_passthrough (
    .clk      (clk),
    .in_data  (mrb_in_data),
    .in_ctrl  (mrb_in_ctrl),
    .out_data (mrb_out_data),
    .out_ctrl (mrb_out_ctrl)
  );

endmodule
