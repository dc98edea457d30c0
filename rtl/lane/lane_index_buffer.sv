// Lane index buffer, one macro per half

module lane_index_buffer (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        clear,

  // Ingress write into the writing half
  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_addr,
  input  logic [27:0] write_data,

  // Entry reads, either half; a write to the same half wins the port
  input  logic        read_request,
  input  logic        read_half,
  input  logic [7:0]  read_addr,
  output logic        read_granted,

  // Entry data, three cycles after the grant
  output logic        entry_valid,
  output logic        entry_half,
  output logic [27:0] entry_data
);

  assign read_granted = read_request & ~(write_valid & (write_half == read_half));

  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_data_q <= {4'd0, write_data};
    end
  end

  // Macro port registers

  logic [1:0][31:0] macro_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic       ce_q;
    logic       we_q;
    logic [7:0] addr_q;
    logic       read_here;
    logic       write_here;

    assign read_here = read_granted & (read_half == 1'(half));
    assign write_here = write_valid & (write_half == 1'(half));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
      end else begin
        ce_q <= read_here | write_here;
      end
    end

    always_ff @(posedge clk) begin
      we_q <= write_here;
      addr_q <= write_here ? write_addr : read_addr;
    end

    sram_256x32 u_macro (
      .clk   (clk),
      .test_mode (test_mode),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (write_data_q),
      .rdata (macro_rdata[half])
    );
  end

  // Read valid and half, three cycles on

  logic [3:1] read_valid_q;
  logic [3:1] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[2:1], read_granted};
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= {read_tag[2:1], read_half};
  end

  assign entry_valid = read_valid_q[3];
  assign entry_half = read_tag[3];
  assign entry_data = macro_rdata[read_tag[3]][27:0];

endmodule
