// Event crossing by toggle

module event_crossing (
  input  logic clk,
  input  logic clk_rst_n,
  input  logic pulse,
  input  logic hclk,
  input  logic hclk_rst_n,
  output logic event_seen
);

  logic toggle;
  logic toggle_seen;
  logic toggle_last;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      toggle <= 1'b0;
    end else if (pulse) begin
      toggle <= ~toggle;
    end
  end

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
    end
  end

  assign event_seen = toggle_seen ^ toggle_last;

endmodule
