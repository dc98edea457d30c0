// In-order queue with its head in a fixed register

module head_queue #(
  parameter int WIDTH = 11,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_taken
);

  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] from_next;
  logic [DEPTH-1:0] from_input;
  logic [DEPTH-1:0] valid_next;
  logic             ready_q;
  logic             take;

  assign in_ready = ready_q;
  assign take = in_valid & ready_q;

  // Keep the head in entry 0, so that its fields come straight from flops
  assign head_valid = entry_valid[0];
  assign head_data = entry_data[0];

  // Shift on a taken head, then append behind the last valid entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      from_next[i] = head_taken & (i < DEPTH - 1) & entry_valid[(i + 1) % DEPTH];
      shifted[i] = head_taken ? from_next[i] : entry_valid[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      from_input[i] = take & ~shifted[i] & ((i == 0) | shifted[(i + DEPTH - 1) % DEPTH]);
    end
    valid_next = (shifted | from_input) & {DEPTH{~flush}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      ready_q <= ~valid_next[DEPTH - 1];
    end
  end

  // Load each entry from the one behind it or from the input
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    always_ff @(posedge clk) begin
      if (from_next[i]) begin
        data_q <= entry_data[(i + 1) % DEPTH];
      end else if (from_input[i]) begin
        data_q <= in_data;
      end
    end

    assign entry_data[i] = data_q;
  end

endmodule
