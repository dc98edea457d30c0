// Pass-through bus driver and checker

`timescale 1ns/1ps

module tb_passthrough_check (
  input  logic         clk,
  input  int           cycle,
  output logic [511:0] in_data,
  output logic [39:0]  in_ctrl,
  input  logic [511:0] out_data,
  input  logic [39:0]  out_ctrl
);

  logic [551:0] history [3];
  int filled = 0;
  int errors = 0;
  int compared = 0;

  initial begin
    in_data = '0;
    in_ctrl = '0;
  end

  function automatic logic [551:0] random_bits();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value[551:0];
  endfunction

  // Compare the output with the input sampled two edges earlier
  always @(posedge clk) begin
    logic [551:0] next;
    history[2] = history[1];
    history[1] = history[0];
    history[0] = {in_ctrl, in_data};
    if (filled < 3) begin
      filled++;
    end else begin
      compared++;
      if ({out_ctrl, out_data} !== history[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: pass-through output differs from the input of two cycles before", cycle);
        end
      end
    end
    next = random_bits();
    in_data <= next[511:0];
    in_ctrl <= next[551:512];
  end

endmodule
