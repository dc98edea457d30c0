// Solution store

module solution_store (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [3:0]       bank_ce,
  input  logic [3:0]       bank_we,
  input  logic [3:0][7:0]  bank_addr,
  input  logic [3:0][191:0] bank_wdata,
  output logic [3:0][191:0] bank_rdata
);

  // Build four banks of three macros, macro m holding elements 2m and 2m+1
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 3; m++) begin : g_macro
      sram_256x64 u_sram (
        .clk   (clk),
        .test_mode (test_mode),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][64*m +: 64]),
        .rdata (bank_rdata[b][64*m +: 64])
      );
    end
  end

endmodule
