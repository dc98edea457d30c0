// Reset distribution

module reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  output logic       core_rst_n,
  output logic       port_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       clk_crossing_rst_n,
  output logic       host_rst_n,
  output logic       core_reset_seen,
  output logic       hclk_core_rst_n,
  output logic       hclk_crossing_rst_n
);

  logic host_rst_n_clk;
  logic core_rst_n_hclk;
  logic core_running;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Give the port handshake gates a synchronizer of their own, placed by the
  // south pins, because core_rst_n fans out to every synchronous reset
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (host_rst_n)
  );

  // Synchronize each reset in the other domain, for the crossings
  reset_sync u_host_reset_clk (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .rst_n_out (host_rst_n_clk)
  );

  reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_hclk)
  );

  // Register the lane resets
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{core_rst_n}};
  end

  // Follow the clk side out of reset, so that the hclk side never sends a
  // command before the clk side can take it. No reset clears this synchronizer,
  // so that hresetn never lets CORE_RESET fall early.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_reset_seen = ~core_rst_n_hclk | ~core_running;
  assign hclk_core_rst_n = core_rst_n_hclk;

  // Clear both sides of every crossing on either reset
  assign clk_crossing_rst_n = core_rst_n & host_rst_n_clk;
  assign hclk_crossing_rst_n = host_rst_n & ~core_reset_seen;

endmodule
