// Status crossing from clk to hclk

module status_crossing (
  // clk side
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        report_rst_n,
  input  logic        busy,
  input  logic        unloading,
  input  logic        command_start,
  input  logic        run_end,
  input  logic        run_finished,
  input  logic [31:0] run_cycles,
  input  logic [31:0] run_columns,
  input  logic [10:0] run_rows,
  input  logic        unloaded,
  input  logic        deadlock,
  input  logic        stream_error,

  // hclk side
  input  logic        hclk,
  input  logic        hclk_rst_n,
  output logic        busy_seen,
  output logic        unloading_seen,
  output logic        snapshot_event,
  output logic        snapshot_reported,
  output logic        snapshot_finished,
  output logic [31:0] snapshot_cycles,
  output logic [31:0] snapshot_columns,
  output logic [10:0] snapshot_rows,
  output logic        unloaded_event,
  output logic        deadlock_event,
  output logic        stream_event
);

  logic reporting;
  logic busy_q;
  logic unloading_q;

  // Report only commands taken since the last reset of either side, so that
  // a command left running across hresetn ends without an interrupt. Only
  // this flag sees hresetn; the levels and events below cross in every state
  // of it, so that the registers show the core from the first cycle after it.
  always_ff @(posedge clk) begin
    if (!report_rst_n) begin
      reporting <= 1'b0;
    end else if (command_start) begin
      reporting <= 1'b1;
    end
  end

  // Hold the run figures until the next run ends
  always_ff @(posedge clk) begin
    if (run_end) begin
      snapshot_reported <= reporting;
      snapshot_finished <= run_finished;
      snapshot_rows <= run_rows;
      if (run_finished) begin
        snapshot_cycles <= run_cycles;
        snapshot_columns <= run_columns;
      end
    end
  end

  // Launch the levels from flops and synchronize them
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      busy_q <= 1'b0;
      unloading_q <= 1'b0;
    end else begin
      busy_q <= busy;
      unloading_q <= unloading;
    end
  end

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (busy_q),
    .q     (busy_seen)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_unloading_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (unloading_q),
    .q     (unloading_seen)
  );

  // Send the events as toggles
  event_crossing u_snapshot (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .pulse      (run_end),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .event_seen (snapshot_event)
  );

  event_crossing u_unloaded (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .pulse      (unloaded & reporting),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .event_seen (unloaded_event)
  );

  event_crossing u_deadlock (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .pulse      (deadlock & reporting),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .event_seen (deadlock_event)
  );

  event_crossing u_stream (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .pulse      (stream_error & reporting),
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .event_seen (stream_event)
  );

endmodule
