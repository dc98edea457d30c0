// Lane diagonal ring of Dinv column words

module lane_diag_ring
  import trsv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 clear,

  // Ingress push into the write queue
  input  logic                 push_valid,
  input  logic [WORD_BITS-1:0] push_data,
  output logic                 can_push,

  // Apply read, which takes the port ahead of queued writes
  input  logic                 read_valid,
  output logic                 word_ready,
  output logic [WORD_BITS-1:0] read_data,

  output logic                 ring_idle
);

  localparam int PAIRS = ROWS / 2;
  localparam int DEPTH = 128;

  // Write queue of two words

  logic                       queue_valid;
  logic                       queue_spare_valid;
  logic [WORD_BITS-1:0]       queue_word;
  logic [WORD_BITS-1:0]       queue_spare;
  logic                       queue_pop;
  logic                       queue_free;
  logic                       queue_load;
  logic                       spare_load;
  logic                       queue_clk;
  logic                       spare_clk;

  assign queue_pop = queue_valid & ~read_valid;
  assign queue_free = ~queue_valid | queue_pop;
  assign queue_load = queue_free & (queue_spare_valid | push_valid);
  assign spare_load = push_valid & ~(queue_free & ~queue_spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_valid <= 1'b0;
      queue_spare_valid <= 1'b0;
    end else begin
      if (queue_free) begin
        queue_valid <= queue_spare_valid | push_valid;
      end
      if (spare_load) begin
        queue_spare_valid <= 1'b1;
      end else if (queue_free) begin
        queue_spare_valid <= 1'b0;
      end
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_word <= queue_spare_valid ? queue_spare : push_data;
  end

  always_ff @(posedge spare_clk) begin
    queue_spare <= push_data;
  end

  // Ring pointers; a word counts as stored once its write holds the port

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      reserved <= 8'd0;
    end else begin
      if (queue_pop) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_valid) begin
        read_pointer <= read_pointer + 8'd1;
      end
      reserved <= reserved + {7'd0, push_valid} - {7'd0, read_valid};
    end
  end

  assign word_ready = write_pointer != read_pointer;
  assign can_push = (reserved < 8'(DEPTH)) & ~queue_spare_valid;
  assign ring_idle = reserved == 8'd0;

  // Macro port registers and write data, one set per macro

  logic [PAIRS-1:0][63:0] macro_rdata;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        ce_q;
    logic        we_q;
    logic [6:0]  addr_q;
    logic [63:0] wdata_q;
    logic        wdata_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
      end else begin
        ce_q <= read_valid | queue_pop;
      end
    end

    always_ff @(posedge clk) begin
      we_q <= ~read_valid;
      addr_q <= read_valid ? read_pointer[6:0] : write_pointer[6:0];
    end

    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (queue_pop),
      .test_enable (scan_en),
      .gclk        (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= queue_word[64*pair +: 64];
    end

    sram_128x64 u_macro (
      .clk   (clk),
      .test_mode (test_mode),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (macro_rdata[pair])
    );
  end

  assign read_data = macro_rdata;

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && !word_ready));
      assert (!(push_valid && !can_push));
      assert (reserved <= 8'(DEPTH));
    end
  end

endmodule
