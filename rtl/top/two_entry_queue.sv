// Two-entry queue with registered ready

module two_entry_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             ready_q;
  logic             take;
  logic             give;
  logic [1:0]       valid_next;

  assign in_ready = ready_q;
  assign take = in_valid & ready_q;
  assign out_valid = entry_valid[read_pointer];
  assign give = out_valid & out_ready;
  assign out_data = entry_data[read_pointer];

  // Track entry occupancy
  always_comb begin
    valid_next = entry_valid;
    if (give) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (take) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // Update pointers and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      ready_q <= enable & ~(valid_next[0] & valid_next[1]);
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (give) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Load entry data through a clock gate each
  // The free entry takes the input on every cycle that the queue is ready, whether or
  // not a beat is offered, so the gate enable is registered and no input port reaches
  // the early clock of the gate. Only take marks the entry valid.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;
    logic             open_entry;

    assign open_entry = ready_q & (write_pointer == i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (open_entry),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry_data[i] = data_q;
  end

endmodule
