// Stream ports in core reset and test mode

`timescale 1ns/1ps

module tb_reset_check (
  input  logic       clk,
  input  int         cycle,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] mat_tready,
  input  logic       rhs_tready,
  input  logic       sol_tvalid
);

  int errors = 0;
  int checked = 0;

  function automatic void check(string when);
    checked++;
    if (mat_tready != '0 || rhs_tready || sol_tvalid) begin
      errors++;
      $display("ERROR cycle %0d: %s: mat_tready %b rhs_tready %b sol_tvalid %b", cycle, when, mat_tready,
               rhs_tready, sol_tvalid);
    end
  endfunction

  // Check at once after rst_n falls, then at every edge until it rises
  always @(negedge rst_n) begin
    #0.010;
    if (!rst_n) check("just after reset assertion");
  end

  always @(posedge clk) begin
    if (!rst_n) check("edge in reset");
  end

  // Same in test mode, which also holds the ports low without a clock edge
  always @(posedge test_mode) begin
    #0.010;
    if (test_mode) check("just after test_mode rises");
  end

  always @(posedge clk) begin
    if (test_mode) check("edge in test mode");
  end

endmodule
