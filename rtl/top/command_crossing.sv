// Command crossing from hclk to clk

module command_crossing #(
  parameter int WIDTH = 16
) (
  // hclk side
  input  logic             hclk,
  input  logic             hclk_rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] payload,
  output logic             busy,

  // clk side
  input  logic             clk,
  input  logic             clk_rst_n,
  output logic             command_valid,
  output logic [WIDTH-1:0] command
);

  logic             request;
  logic [WIDTH-1:0] held_payload;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             request_last;
  logic             acknowledge;

  // Raise the request with the payload, drop it once acknowledged
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      held_payload <= payload;
    end
  end

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign busy = request | acknowledge_seen;

  // Both stages and the edge detector reset to 1, so that a request
  // still high across a reset of this side is never taken twice
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      request_last <= 1'b1;
      acknowledge <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      request_last <= request_seen;
      command_valid <= request_seen & ~request_last;
      // Acknowledge at the rising edge and hold until the request falls
      acknowledge <= request_seen & (acknowledge | ~request_last);
    end
  end

  // Take the payload on the rising edge of the synchronized request
  always_ff @(posedge clk) begin
    if (request_seen & ~request_last) begin
      command <= held_payload;
    end
  end

endmodule
