// Right-hand side loader

module rhs_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_load,
  input  logic         abort_load,
  output logic         loading,
  output logic         discarding,
  output logic         done,

  // Beats from the rhs slice
  output logic         slice_enable,
  input  logic         beat_valid,
  input  logic [201:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // Store writes
  output logic         write_valid,
  output logic [9:0]   write_row,
  output logic [191:0] write_data
);

  logic consume;
  logic last_consumed;

  assign slice_enable = loading | discarding;
  assign beat_ready = loading | discarding;
  assign consume = beat_valid & beat_ready;
  assign last_consumed = consume & beat_last;

  // Write b(r) into word r of the store
  assign write_valid = beat_valid & loading;
  assign write_row = beat_data[201:192];
  assign write_data = beat_data[191:0];
  assign done = loading & last_consumed;

  // An abort turns an unfinished load into a discard through tlast, and
  // starts one for a load that never began
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (loading) begin
        if (last_consumed || abort_load) begin
          loading <= 1'b0;
        end
      end else if (start_load) begin
        loading <= 1'b1;
      end
      discarding <= (discarding | abort_load) & ~last_consumed;
    end
  end

endmodule
