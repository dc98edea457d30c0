// Right-hand side stream source

`timescale 1ns/1ps

module tb_rhs_source #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int           cycle,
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

  // Beat lines: [255:0] tdata, [256] tlast
  logic [259:0] beats [DEPTH];

  int count = 0;

  initial begin
    position = 0;
    taken = 0;
    errors = 0;
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic void load(string path, int beat_count);
    $readmemh(path, beats, 0, (beat_count > 0 ? beat_count : 1) - 1);
    count = beat_count;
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
          $display("ERROR cycle %0d: rhs beat %0d taken before its load may start", cycle, position);
        end
        position++;
        taken <= position;
      end
      if (!tvalid || tready) begin
        if (position < stop_at && position < count && $urandom_range(99) >= gap_pct) begin
          tdata <= beats[position][255:0];
          tlast <= beats[position][256];
          tvalid <= 1'b1;
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
