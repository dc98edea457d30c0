// Matrix stream source

`timescale 1ns/1ps

module tb_matrix_source #(
  parameter int DEPTH = 32768,
  parameter int WORDS = 8192
) (
  input  logic         clk,
  input  int           cycle,
  input  int           lane,
  input  int           stop_at,
  input  int           gap_pct,
  input  logic         jump,
  input  int           jump_to,
  input  int           allowed_below,
  output int           position,
  output int           taken,
  output int           errors,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  // Beat lines: [26:0] tdata[218:192], [32] tlast, [33] explicit data, [38:36] column j,
  // [63:40] seed of the value generator, or index of the explicit word
  logic [63:0]  beats [DEPTH];
  logic [191:0] words [WORDS];

  int count = 0;

  initial begin
    position = 0;
    taken = 0;
    errors = 0;
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic void load(string path, string data_path, int beat_count, int word_count);
    $readmemh(path, beats, 0, beat_count - 1);
    $readmemh(data_path, words, 0, (word_count > 0 ? word_count : 1) - 1);
    count = beat_count;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] state, logic [31:0] value);
    logic [31:0] x;
    x = state ^ (value * 32'h9E3779B1);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Same generator as column_value() of the reference model
  function automatic logic [31:0] column_value(logic [23:0] seed, logic [9:0] row, logic [9:0] col,
                                               logic [2:0] j, int i, logic diag);
    logic [31:0] state;
    logic [7:0] exponent;
    state = 32'h2545F491;
    state = mix(state, 32'(seed));
    state = mix(state, 32'(row));
    state = mix(state, 32'(col));
    state = mix(state, 32'(j));
    state = mix(state, 32'(i));
    if (diag && (32'(j) == 32'(i))) begin
      return {1'b0, 8'd126, state[22:0]};
    end
    exponent = (diag ? 8'd123 : 8'd121) - 8'(state[24:23]);
    return {state[31], exponent, state[22:0]};
  endfunction

  function automatic logic [255:0] beat_data(int index);
    logic [63:0] line;
    logic [255:0] data;
    line = beats[index];
    data = '0;
    data[218:192] = line[26:0];
    if (line[33]) begin
      data[191:0] = words[int'(line[63:40])];
    end else if (!line[26]) begin
      for (int i = 0; i < 6; i++) begin
        data[32*i +: 32] = column_value(line[63:40], line[9:0], line[19:10], line[38:36], i, line[23]);
      end
    end
    return data;
  endfunction

  // Offer beats, holding each until it is taken
  always @(posedge clk) begin
    if (jump) begin
      position = jump_to;
      taken <= jump_to;
      tvalid <= 1'b0;
    end else begin
      if (tvalid && tready) begin
        if (position >= allowed_below) begin
          errors++;
          $display("ERROR cycle %0d: lane %0d beat %0d taken before its pass may run", cycle, lane, position);
        end
        position++;
        taken <= position;
      end
      if (!tvalid || tready) begin
        if (position < stop_at && position < count && $urandom_range(99) >= gap_pct) begin
          tdata <= beat_data(position);
          tlast <= beats[position][32];
          tvalid <= 1'b1;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
