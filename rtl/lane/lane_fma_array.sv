// Lane array of six FMA rows

module lane_fma_array
  import trsv_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Op entering next cycle
  input  logic                              op_load,
  input  logic [1:0]                        op_kind,
  input  logic                              op_set,
  input  logic [2:0]                        op_slot,
  input  logic [WORD_BITS-1:0]              op_a,
  input  logic [ROWS-1:0][ELEMENT_BITS-1:0] op_x,

  // Set init entering next cycle, b(r) from the response head or zero
  input  logic                              init_load,
  input  logic                              init_set,
  input  logic                              init_zero,
  input  logic [WORD_BITS-1:0]              init_data,

  output logic                              sum_valid,
  output logic                              sum_set,
  output logic [WORD_BITS-1:0]              sum_data,
  output logic [1:0]                        set_free
);

  logic [ROWS-1:0]      row_sum_valid;
  logic [ROWS-1:0]      row_sum_set;
  logic [ROWS-1:0][1:0] row_set_free;
  logic [ROWS-1:0]      row_init_valid;
  logic [ROWS-1:0]      row_init_set;

  for (genvar row = 0; row < ROWS; row++) begin : g_row

    // Control registers, one copy per row
    logic                    op_valid_q;
    logic [1:0]              op_kind_q;
    logic                    op_set_q;
    logic [2:0]              op_slot_q;
    logic                    init_valid_q;
    logic                    init_set_q;
    logic [ELEMENT_BITS-1:0] init_value_q;
    logic                    init_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid_q <= 1'b0;
        init_valid_q <= 1'b0;
      end else begin
        op_valid_q <= op_load;
        init_valid_q <= init_load;
      end
    end

    always_ff @(posedge clk) begin
      if (op_load) begin
        op_kind_q <= op_kind;
        op_set_q <= op_set;
        op_slot_q <= op_slot;
      end
      if (init_load) begin
        init_set_q <= init_set;
      end
    end

    clock_gate u_init_gate (
      .clk         (clk),
      .enable      (init_load),
      .test_enable (scan_en),
      .gclk        (init_clk)
    );

    always_ff @(posedge init_clk) begin
      init_value_q <= init_zero ? '0 : init_data[ELEMENT_BITS*row +: ELEMENT_BITS];
    end

    assign row_init_valid[row] = init_valid_q;
    assign row_init_set[row] = init_set_q;

    fma_row u_row (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .op_valid    (op_valid_q),
      .op_kind     (op_kind_q),
      .op_set      (op_set_q),
      .op_slot     (op_slot_q),
      .op_a        (op_a[ELEMENT_BITS*row +: ELEMENT_BITS]),
      .op_x        (op_x[row]),
      .init_valid  (init_valid_q),
      .init_set    (init_set_q),
      .init_value  (init_value_q),
      .set_free    (row_set_free[row]),
      .sum_valid   (row_sum_valid[row]),
      .sum_set     (row_sum_set[row]),
      .sum_data    (sum_data[ELEMENT_BITS*row +: ELEMENT_BITS])
    );
  end

  // Every row gets the same control, so row 0 speaks for all
  assign sum_valid = row_sum_valid[0];
  assign sum_set = row_sum_set[0];
  assign set_free = row_set_free[0];

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (row_sum_valid == {ROWS{row_sum_valid[0]}});
      assert (row_sum_set == {ROWS{row_sum_set[0]}});
      assert (row_set_free == {ROWS{row_set_free[0]}});
      for (int row = 0; row < ROWS; row++) begin
        assert (!row_init_valid[row] || row_set_free[row][row_init_set[row]]);
      end
    end
  end

endmodule
