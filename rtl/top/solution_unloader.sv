// Solution unloader

module solution_unloader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [10:0]  rows,
  output logic         active,

  // Store reads
  output logic         read_valid,
  output logic [9:0]   read_row,
  input  logic         data_valid,
  input  logic [191:0] data,

  // Beats to the sol slice
  output logic         beat_valid,
  output logic [201:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready
);

  logic         issuing;
  logic [9:0]   issue_row;
  logic [9:0]   send_row;
  logic [9:0]   last_row;
  logic [2:0]   in_use;
  logic [3:0]   entry_valid;
  logic [191:0] entry_data [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         send;
  logic [3:0]   load;

  // Keep at most four reads ahead of the slice; the store has no back-pressure
  assign read_valid = issuing & ~in_use[2];
  assign read_row = issue_row;

  assign beat_valid = entry_valid[read_pointer];
  assign beat_data = {send_row, entry_data[read_pointer]};
  assign beat_last = send_row == last_row;
  assign send = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      in_use <= '0;
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (read_valid && issue_row == last_row) begin
          issuing <= 1'b0;
        end
        if (send && beat_last) begin
          active <= 1'b0;
        end
      end
      in_use <= in_use + 3'(read_valid) - 3'(send);
      if (data_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Count rows issued and sent
  always_ff @(posedge clk) begin
    if (start) begin
      issue_row <= '0;
      send_row <= '0;
      last_row <= 10'(rows - 11'd1);
    end else begin
      if (read_valid) begin
        issue_row <= issue_row + 10'd1;
      end
      if (send) begin
        send_row <= send_row + 10'd1;
      end
    end
  end

  // Hold responses until the slice takes them
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [191:0] data_q;

    assign load[i] = data_valid & (write_pointer == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= data;
    end

    assign entry_data[i] = data_q;
  end

endmodule
