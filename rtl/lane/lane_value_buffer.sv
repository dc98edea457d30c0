// Lane value buffer, two halves of three macros

module lane_value_buffer
  import trsv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  // Ingress write into the writing half
  input  logic                 write_valid,
  input  logic                 write_half,
  input  logic [7:0]           write_addr,
  input  logic [WORD_BITS-1:0] write_data,

  // Sequencer read of the reading half
  input  logic                 read_valid,
  input  logic                 read_half,
  input  logic [7:0]           read_addr,

  // Read data, three cycles after the read
  output logic [WORD_BITS-1:0] read_data
);

  localparam int PAIRS = ROWS / 2;

  // Write data, one register per element pair beside its two macros

  logic [PAIRS-1:0][63:0] write_data_q;
  logic                   write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Macro port registers, one set per macro

  logic [1:0][PAIRS-1:0][63:0] macro_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic       ce_q;
      logic       we_q;
      logic [7:0] addr_q;
      logic       read_here;
      logic       write_here;

      assign read_here = read_valid & (read_half == 1'(half));
      assign write_here = write_valid & (write_half == 1'(half));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ce_q <= 1'b0;
        end else begin
          ce_q <= read_here | write_here;
        end
      end

      always_ff @(posedge clk) begin
        we_q <= ~read_here;
        addr_q <= read_here ? read_addr : write_addr;
      end

      sram_256x64 u_macro (
        .clk   (clk),
        .test_mode (test_mode),
        .ce    (ce_q),
        .we    (we_q),
        .addr  (addr_q),
        .wdata (write_data_q[pair]),
        .rdata (macro_rdata[half][pair])
      );
    end
  end

  // Select the half that was read, three cycles on

  logic [3:1] read_tag;

  always_ff @(posedge clk) begin
    read_tag <= {read_tag[2:1], read_half};
  end

  assign read_data = macro_rdata[read_tag[3]];

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && write_valid && read_half == write_half));
    end
  end

endmodule
