// Stream output slice

module stream_output_slice #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tvalid,
  input  logic             s_tlast,
  output logic             s_tready,
  output logic [WIDTH-1:0] m_tdata,
  output logic             m_tvalid,
  output logic             m_tlast,
  input  logic             m_tready,
  output logic             empty
);

  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_last;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;
  logic             ready_q;
  logic             take;
  logic             give;
  logic             out_free;
  logic             load_out;
  logic             load_skid;
  logic             skid_next;
  logic             skid_clk;

  assign s_tready = ready_q;
  assign m_tvalid = out_valid;
  assign m_tdata = out_data;
  assign m_tlast = out_last;
  assign empty = ~out_valid & ~skid_valid;

  assign take = s_tvalid & ready_q;
  assign give = out_valid & m_tready;
  assign out_free = ~out_valid | m_tready;

  // Load the output register from the skid beat first, then from the input
  assign load_out = ready_q ? (take & out_free) : (give & skid_valid);
  assign load_skid = ready_q & take & ~out_free;
  assign skid_next = ready_q ? load_skid : (skid_valid & ~give);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      out_last <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (load_out) begin
        out_last <= ready_q ? s_tlast : skid_last;
      end
      if (load_skid) begin
        skid_last <= s_tlast;
      end
      if (ready_q) begin
        if (out_free) begin
          out_valid <= take;
        end
      end else if (give) begin
        out_valid <= skid_valid;
      end
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
    end
  end

  // Hold the output data by a multiplexer, not a clock gate
  // load_out depends on m_tready, which arrives from the port too late for the early
  // clock of a gate.
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= ready_q ? s_tdata : skid_data;
    end
  end

  // Load the skid register whenever it is free
  // It is free exactly while ready_q is high, so the gate enable is registered.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_tdata;
  end

endmodule
