// Lane solution writeback

module lane_writeback
  import trsv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 abort,

  // Final sums of a row
  input  logic                 capture,
  input  logic [9:0]           capture_row,
  input  logic [2:0]           capture_rsize,
  input  logic [WORD_BITS-1:0] sum_data,

  // Crossbar write channel
  output logic                 xb_wr_valid,
  input  logic                 xb_wr_ready,
  output logic [9:0]           xb_wr_row,
  output logic [WORD_BITS-1:0] xb_wr_data,

  output logic                 write_accepted,
  output logic                 writeback_idle
);

  // Clear elements at and above n_r
  logic [WORD_BITS-1:0] masked;

  for (genvar element = 0; element < ROWS; element++) begin : g_mask
    assign masked[ELEMENT_BITS*element +: ELEMENT_BITS] =
      (3'(element) < capture_rsize) ? sum_data[ELEMENT_BITS*element +: ELEMENT_BITS] : '0;
  end

  // Spare entry for a row that finishes while the port register waits

  logic                 port_free;
  logic                 port_load;
  logic                 spare_valid;
  logic [9:0]           spare_row;
  logic [WORD_BITS-1:0] spare_data;
  logic                 spare_load;
  logic                 spare_clk;
  logic                 port_clk;

  assign port_free = ~xb_wr_valid | xb_wr_ready;
  assign port_load = port_free & (spare_valid | capture);
  assign spare_load = capture & ~(port_free & ~spare_valid);
  assign write_accepted = xb_wr_valid & xb_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_wr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (port_free) begin
        xb_wr_valid <= (spare_valid & ~abort) | capture;
      end
      if (abort) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (port_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_row <= capture_row;
    spare_data <= masked;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    xb_wr_row <= spare_valid ? spare_row : capture_row;
    xb_wr_data <= spare_valid ? spare_data : masked;
  end

  assign writeback_idle = ~xb_wr_valid & ~spare_valid;

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture && spare_valid && !port_free));
    end
  end

endmodule
