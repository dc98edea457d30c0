// 256 x 64 single-port SRAM wrapper

module sram_256x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Register read data at the macro, with no logic ahead of the flop
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we & ~test_mode;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
