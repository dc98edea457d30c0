// Reset state of the control outputs

`timescale 1ns/1ps

module reset_bench;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [3:0] mat_tready;
  wire rhs_tready;
  wire sol_tvalid;
  wire sol_tlast;
  wire ahb_readyout;
  wire ahb_resp;
  wire irq;
  wire [255:0] sol_tdata;
  wire [511:0] mrb_out_data;
  wire [39:0] mrb_out_ctrl;
  wire [31:0] ahb_rdata;
  wire [39:0] scan_out;

  always #0.45 clk = ~clk;
  always #1.25 hclk = ~hclk;

  neap_trsv dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mat0_tdata   (256'd0),
    .mat0_tvalid  (1'b0),
    .mat0_tlast   (1'b0),
    .mat0_tready  (mat_tready[0]),
    .mat1_tdata   (256'd0),
    .mat1_tvalid  (1'b0),
    .mat1_tlast   (1'b0),
    .mat1_tready  (mat_tready[1]),
    .mat2_tdata   (256'd0),
    .mat2_tvalid  (1'b0),
    .mat2_tlast   (1'b0),
    .mat2_tready  (mat_tready[2]),
    .mat3_tdata   (256'd0),
    .mat3_tvalid  (1'b0),
    .mat3_tlast   (1'b0),
    .mat3_tready  (mat_tready[3]),
    .rhs_tdata    (256'd0),
    .rhs_tvalid   (1'b0),
    .rhs_tlast    (1'b0),
    .rhs_tready   (rhs_tready),
    .sol_tdata    (sol_tdata),
    .sol_tvalid   (sol_tvalid),
    .sol_tlast    (sol_tlast),
    .sol_tready   (1'b0),
    .mrb_in_data  (512'd0),
    .mrb_in_ctrl  (40'd0),
    .mrb_out_data (mrb_out_data),
    .mrb_out_ctrl (mrb_out_ctrl),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (1'b0),
    .ahb_write    (1'b0),
    .ahb_ready    (1'b1),
    .ahb_addr     (32'd0),
    .ahb_trans    (2'd0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_wdata    (32'd0),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  wire [9:0] controls = {mat_tready, rhs_tready, sol_tvalid, sol_tlast, ahb_readyout, ahb_resp, irq};
  string names [10] = '{"irq", "ahb_resp", "ahb_readyout", "sol_tlast", "sol_tvalid", "rhs_tready",
                        "mat0_tready", "mat1_tready", "mat2_tready", "mat3_tready"};
  int unknown [10];

  // Sample every control output on both clocks
  task automatic sample(input int phase);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        if (unknown[bit_index] == 0)
          $display("%s is %b at %0.2f ns (%s)", names[bit_index], controls[bit_index], $realtime,
                   phase == 0 ? "in reset" : "after release");
        unknown[bit_index]++;
      end
    end
  endtask

  initial begin
    int phase;
    int passed;
    int failed;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      unknown[bit_index] = 0;

    // Hold both resets for four hclk cycles, then sample for eight more
    $display("Asserting rst_n and hresetn");
    phase = 0;
    repeat (4) @(posedge hclk);
    $display("Sampling the control outputs in reset");
    repeat (8) begin
      @(negedge hclk);
      sample(phase);
      @(negedge clk);
      sample(phase);
    end

    // Release both resets, hresetn on an hclk edge, and sample for 40 clk cycles
    @(posedge hclk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    phase = 1;
    $display("Released both resets, sampling for 40 cycles");
    repeat (40) begin
      @(negedge clk);
      sample(phase);
    end

    // Report each output
    passed = 0;
    failed = 0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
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
