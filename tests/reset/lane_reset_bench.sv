// Reset state of the lane outputs

`timescale 1ns/1ps

module lane_reset_bench;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire mat_tready;
  wire sts_done;
  wire sts_error;
  wire sts_idle;
  wire sts_issue;
  wire sts_stalled;
  wire xb_rd_req_hold;
  wire xb_rd_req_valid;
  wire xb_wr_valid;
  wire [9:0] xb_rd_req_row;
  wire [191:0] xb_wr_data;
  wire [9:0] xb_wr_row;
  wire [7:0] scan_out;

  always #0.45 clk = ~clk;

  trsv_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_abort       (1'b0),
    .ctl_dir         (1'b0),
    .ctl_start       (1'b0),
    .ctl_rows        (11'd0),
    .mat_tdata       (256'd0),
    .mat_tvalid      (1'b0),
    .mat_tlast       (1'b0),
    .mat_tready      (mat_tready),
    .sts_done        (sts_done),
    .sts_error       (sts_error),
    .sts_idle        (sts_idle),
    .sts_issue       (sts_issue),
    .sts_stalled     (sts_stalled),
    .xb_rd_req_hold  (xb_rd_req_hold),
    .xb_rd_req_ready (1'b0),
    .xb_rd_req_valid (xb_rd_req_valid),
    .xb_rd_req_row   (xb_rd_req_row),
    .xb_rd_rsp_valid (1'b0),
    .xb_rd_rsp_data  (192'd0),
    .xb_wr_ready     (1'b0),
    .xb_wr_valid     (xb_wr_valid),
    .xb_wr_data      (xb_wr_data),
    .xb_wr_row       (xb_wr_row),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  wire [8:0] controls = {xb_wr_valid, xb_rd_req_valid, xb_rd_req_hold, sts_stalled, sts_issue, sts_idle,
                         sts_error, sts_done, mat_tready};
  string names [9] = '{"mat_tready", "sts_done", "sts_error", "sts_idle", "sts_issue", "sts_stalled",
                       "xb_rd_req_hold", "xb_rd_req_valid", "xb_wr_valid"};
  int unknown [9];

  initial begin
    int passed;
    int failed;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      unknown[bit_index] = 0;

    // Hold the lane reset for eight cycles, sample after the first four
    $display("Asserting rst_n");
    repeat (4) @(posedge clk);
    $display("Sampling the control outputs in reset");
    repeat (4) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 9; bit_index++)
        if ($isunknown(controls[bit_index])) begin
          if (unknown[bit_index] == 0)
            $display("%s is %b at %0.2f ns (in reset)", names[bit_index], controls[bit_index], $realtime);
          unknown[bit_index]++;
        end
    end

    // Release on a clock edge and sample for 40 cycles
    @(posedge clk);
    rst_n <= 1'b1;
    $display("Released rst_n, sampling for 40 cycles");
    repeat (40) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 9; bit_index++)
        if ($isunknown(controls[bit_index])) begin
          if (unknown[bit_index] == 0)
            $display("%s is %b at %0.2f ns (after release)", names[bit_index], controls[bit_index], $realtime);
          unknown[bit_index]++;
        end
    end

    // Report each output
    passed = 0;
    failed = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (unknown[bit_index] == 0) begin
        passed++;
        $display("PASS %s", names[bit_index]);
      end else begin
        failed++;
        $error("FAIL %s: unknown in %0d samples", names[bit_index], unknown[bit_index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
