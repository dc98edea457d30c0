// Stream input slice

module stream_slice #(
  parameter int WIDTH = 256,
  parameter bit CLOSE_AT_LAST = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tvalid,
  input  logic             s_tlast,
  output logic             s_tready,
  output logic [WIDTH-1:0] m_tdata,
  output logic             m_tvalid,
  output logic             m_tlast,
  input  logic             m_tready
);

  logic closed_next;

  // Stop taking beats after tlast until the enable drops, so that
  // the next stream cannot slip in behind the current one
  if (CLOSE_AT_LAST) begin : g_close
    logic closed;

    assign closed_next = enable & (closed | (s_tvalid & s_tready & s_tlast));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed <= 1'b0;
      end else begin
        closed <= closed_next;
      end
    end
  end else begin : g_open
    assign closed_next = 1'b0;
  end

  two_entry_queue #(
    .WIDTH (WIDTH + 1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (enable & ~closed_next),
    .in_valid  (s_tvalid),
    .in_ready  (s_tready),
    .in_data   ({s_tlast, s_tdata}),
    .out_valid (m_tvalid),
    .out_ready (m_tready),
    .out_data  ({m_tlast, m_tdata})
  );

endmodule
