// Four-way round-robin arbiter

module round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       served,
  output logic [3:0] grant
);

  logic [1:0] first;
  logic [1:0] winner;
  logic       found;

  // Search from the lane after the last served winner
  always_comb begin
    grant = '0;
    winner = first;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] candidate;
      candidate = first + 2'(k);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
    end else if (found && served) begin
      first <= winner + 2'd1;
    end
  end

endmodule
