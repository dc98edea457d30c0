// Solution stream sink

`timescale 1ns/1ps

module tb_solution_sink #(
  parameter int DEPTH = 4096
) (
  input  logic         clk,
  input  int           cycle,
  input  int           stop_at,
  input  int           ready_pct,
  input  logic         jump,
  input  int           jump_to,
  output int           position,
  output int           taken,
  output int           errors,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  // Expected lines: [191:0] x(r), [201:192] r, [202] tlast
  logic [203:0] expected [DEPTH];

  int count = 0;

  initial begin
    position = 0;
    taken = 0;
    errors = 0;
    tready = 1'b0;
  end

  function automatic void load(string path, int beat_count);
    $readmemh(path, expected, 0, (beat_count > 0 ? beat_count : 1) - 1);
    count = beat_count;
  endfunction

  function automatic string elements(logic [191:0] word);
    return $sformatf("%08h %08h %08h %08h %08h %08h", word[191:160], word[159:128], word[127:96],
                     word[95:64], word[63:32], word[31:0]);
  endfunction

  // Compare every beat taken with the next expected one
  always @(posedge clk) begin
    if (jump) begin
      position = jump_to;
      taken <= jump_to;
    end else if (tvalid && tready) begin
      if (position >= count) begin
        errors++;
        $display("ERROR cycle %0d: solution beat for row %0d beyond the %0d expected", cycle,
                 tdata[201:192], count);
      end else if (tdata[201:0] != expected[position][201:0] || tlast != expected[position][202]
                   || tdata[255:202] != '0) begin
        errors++;
        $display("ERROR cycle %0d: solution beat %0d: row %0d tlast %0b, expected row %0d tlast %0b",
                 cycle, position, tdata[201:192], tlast, expected[position][201:192],
                 expected[position][202]);
        $display("  got      %s reserved %h", elements(tdata[191:0]), tdata[255:202]);
        $display("  expected %s", elements(expected[position][191:0]));
      end
      position++;
      taken <= position;
    end
    tready <= position < stop_at && $urandom_range(99) < ready_pct;
  end

endmodule
