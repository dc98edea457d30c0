// Ready scoreboard

module scoreboard (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [10:0]     rows,
  input  logic            lane_enable,

  // Lane writes entering the banks
  input  logic [3:0]      written_valid,
  input  logic [3:0][7:0] written_word,
  output logic [3:0]      new_row,

  // Head reads of the lanes
  input  logic [3:0]      head_valid,
  input  logic [3:0][9:0] head_row,
  input  logic [3:0]      head_hold,
  input  logic [3:0]      head_new,
  output logic [3:0]      head_release,
  output logic [3:0]      head_parked,

  output logic [1023:0]   ready
);

  logic [3:0]    head_ready;
  logic [3:0]    head_checked;
  logic [3:0]    release_q;
  logic [3:0]    parked_q;
  logic [3:0]    first_write;

  // Set ready(r) with the write of row r into its bank
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (written_valid[b]) begin
          ready[{written_word[b], 2'(b)}] <= 1'b1;
        end
      end
    end
  end

  // Count a row once, and only below the pass's row count
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_write[b] = written_valid[b]
                     & ~ready[{written_word[b], 2'(b)}]
                     & ({1'b0, written_word[b], 2'(b)} < rows);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      new_row <= '0;
    end else begin
      new_row <= first_write;
    end
  end

  // Look up each head read once a cycle. A head that arrived by a shift at
  // the last edge still shows the result of the one before it, so mask it.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_ready[lane] = ready[head_row[lane]];
      head_checked[lane] = head_valid[lane] & head_hold[lane] & lane_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      release_q <= '0;
      parked_q <= '0;
    end else begin
      release_q <= head_checked & head_ready;
      parked_q <= head_checked & ~head_ready;
    end
  end

  assign head_release = release_q & ~head_new;
  assign head_parked = parked_q & ~head_new;

endmodule
