// FMA row with two slot sets and a reduce adder

module fma_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic        op_set,
  input  logic [2:0]  op_slot,
  input  logic [31:0] op_a,
  input  logic [31:0] op_x,
  input  logic        init_valid,
  input  logic        init_set,
  input  logic [31:0] init_value,
  output logic [1:0]  set_free,
  output logic        sum_valid,
  output logic        sum_set,
  output logic [31:0] sum_data
);

  localparam int MUL_STAGES = trsv_pkg::FMA_MUL_STAGES;
  localparam int ADD_STAGES = trsv_pkg::ADD_STAGES;
  localparam int SLOTS = trsv_pkg::SLOTS;

  // Control stage k holds the op issued k cycles ago. The loop reads the slot
  // at stage READ and writes it from stage LAST, SLOTS registers around.
  localparam int READ = MUL_STAGES;
  localparam int LAST = MUL_STAGES + SLOTS - 1;

  // Reduce tree schedule, in cycles from the read of slots 0 and 1
  localparam int PHASE_LEVEL2 = ADD_STAGES + 1;
  localparam int PHASE_LEVEL3 = 2 * ADD_STAGES + 1;
  localparam int PHASE_HOLD01 = ADD_STAGES;
  localparam int PHASE_HOLD45 = ADD_STAGES + 2;

  // Control pipeline

  logic [LAST:1] stage_valid;
  logic [LAST:1] stage_reduce;
  logic [LAST:1] stage_set;
  logic [2:0]    stage_slot [LAST:1];
  logic          op_product;

  assign op_product = op_valid & ~op_kind[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_reduce <= '0;
      stage_set <= '0;
      for (int stage = 1; stage <= LAST; stage++) begin
        stage_slot[stage] <= 3'd0;
      end
    end else begin
      stage_reduce <= {stage_reduce[LAST-1:1], op_kind[1]};
      stage_set <= {stage_set[LAST-1:1], op_set};
      stage_slot[1] <= op_slot;
      for (int stage = 2; stage <= LAST; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  logic [LAST:1] stage_product;

  assign stage_product = stage_valid & ~stage_reduce;

  // Multiply front end

  logic [MUL_STAGES-1:0] mul_enable;
  logic                  product_sign;
  logic signed [9:0]     product_exponent;
  logic [46:0]           product_fraction;
  logic                  product_nan;
  logic                  product_inf;
  logic                  product_zero;

  assign mul_enable = {stage_product[READ-1:1], op_product};

  fp_mul u_mul (
    .clk              (clk),
    .test_enable      (test_enable),
    .stage_enable     (mul_enable),
    .a                (op_a),
    .x                (op_x),
    .negate           (op_kind == trsv_pkg::OP_SUB),
    .product_sign     (product_sign),
    .product_exponent (product_exponent),
    .product_fraction (product_fraction),
    .product_nan      (product_nan),
    .product_inf      (product_inf),
    .product_zero     (product_zero)
  );

  // Slot read for the loop

  logic [31:0] slot_q [2][SLOTS];
  logic [31:0] addend;
  logic [31:0] loop_result;

  // Decode slot numbers 6 and 7 as slot 5 to keep the read inside the array
  always_comb begin
    addend = slot_q[stage_set[READ]][SLOTS-1];
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (stage_slot[READ] == 3'(slot)) begin
        addend = slot_q[stage_set[READ]][slot];
      end
    end
  end

  fp_fma_add u_accumulate (
    .clk              (clk),
    .test_enable      (test_enable),
    .stage_enable     (stage_product[LAST-1:READ]),
    .product_sign     (product_sign),
    .product_exponent (product_exponent),
    .product_fraction (product_fraction),
    .product_nan      (product_nan),
    .product_inf      (product_inf),
    .product_zero     (product_zero),
    .addend           (addend),
    .result           (loop_result)
  );

  // Slot registers, written by the loop or by an init. The data select comes
  // from the loop's registered control, not from the init ports, because an
  // init never meets a loop write in the same set.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic init_here;
    logic loop_here;

    assign init_here = init_valid & (init_set == 1'(set));
    assign loop_here = stage_product[LAST] & (stage_set[LAST] == 1'(set));

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        write_here;
      logic        slot_clk;
      logic [31:0] slot_next;

      assign write_here = loop_here & (stage_slot[LAST] == 3'(slot));

      if (slot == 0) begin : g_start
        assign slot_next = loop_here ? loop_result : init_value;
      end else begin : g_clear
        assign slot_next = loop_here ? loop_result : 32'd0;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (init_here | write_here),
        .test_enable (test_enable),
        .gclk        (slot_clk)
      );

      logic [31:0] value_q;

      always_ff @(posedge slot_clk) begin
        value_q <= slot_next;
      end

      assign slot_q[set][slot] = value_q;
    end
  end

  // Reduce queue, one waiting op at most

  logic                  arrive;
  logic                  wait_valid;
  logic                  wait_set;
  logic [PHASE_LEVEL3:1] phase;
  logic                  tree_idle;
  logic                  start;
  logic                  start_set;
  logic                  tree_set;

  assign arrive = stage_valid[LAST] & stage_reduce[LAST];
  assign tree_idle = phase == '0;
  assign start = tree_idle & (wait_valid | arrive);
  assign start_set = wait_valid ? wait_set : stage_set[LAST];

  logic wait_valid_next;
  logic wait_set_next;
  logic tree_set_next;

  always_comb begin
    wait_valid_next = wait_valid;
    wait_set_next = wait_set;
    if (arrive & (wait_valid | ~tree_idle)) begin
      wait_valid_next = 1'b1;
      wait_set_next = stage_set[LAST];
    end else if (start) begin
      wait_valid_next = 1'b0;
    end
  end

  assign tree_set_next = start ? start_set : tree_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_set <= 1'b0;
      phase <= '0;
      tree_set <= 1'b0;
    end else begin
      wait_valid <= wait_valid_next;
      wait_set <= wait_set_next;
      phase <= {phase[PHASE_LEVEL3-1:1], start};
      tree_set <= tree_set_next;
    end
  end

  // Reduce tree ((s0 + s1) + (s2 + s3)) + (s4 + s5) on one adder

  logic        read_set;
  logic [31:0] tree_a;
  logic [31:0] tree_b;
  logic        tree_issue;
  logic [31:0] adder_sum;
  logic [31:0] hold01;
  logic [31:0] hold45;
  logic        hold01_clk;
  logic        hold45_clk;

  assign read_set = start ? start_set : tree_set;
  assign tree_issue = start | phase[1] | phase[2] | phase[PHASE_LEVEL2] | phase[PHASE_LEVEL3];

  always_comb begin
    if (phase[PHASE_LEVEL2]) begin
      tree_a = adder_sum;
      tree_b = hold01;
    end else if (phase[PHASE_LEVEL3]) begin
      tree_a = adder_sum;
      tree_b = hold45;
    end else if (phase[1]) begin
      tree_a = slot_q[read_set][2];
      tree_b = slot_q[read_set][3];
    end else if (phase[2]) begin
      tree_a = slot_q[read_set][4];
      tree_b = slot_q[read_set][5];
    end else begin
      tree_a = slot_q[read_set][0];
      tree_b = slot_q[read_set][1];
    end
  end

  logic [ADD_STAGES:1] tree_valid;
  logic [ADD_STAGES:1] tree_final;
  logic [ADD_STAGES:1] tree_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= '0;
      tree_final <= '0;
      tree_tag <= '0;
    end else begin
      tree_valid <= {tree_valid[ADD_STAGES-1:1], tree_issue};
      tree_final <= {tree_final[ADD_STAGES-1:1], phase[PHASE_LEVEL3]};
      tree_tag <= {tree_tag[ADD_STAGES-1:1], read_set};
    end
  end

  fp_add u_reduce (
    .clk          (clk),
    .test_enable  (test_enable),
    .stage_enable ({tree_valid[ADD_STAGES-1:1], tree_issue}),
    .a            (tree_a),
    .b            (tree_b),
    .sum          (adder_sum)
  );

  clock_gate u_hold01_gate (
    .clk         (clk),
    .enable      (phase[PHASE_HOLD01]),
    .test_enable (test_enable),
    .gclk        (hold01_clk)
  );

  clock_gate u_hold45_gate (
    .clk         (clk),
    .enable      (phase[PHASE_HOLD45]),
    .test_enable (test_enable),
    .gclk        (hold45_clk)
  );

  always_ff @(posedge hold01_clk) begin
    hold01 <= adder_sum;
  end

  always_ff @(posedge hold45_clk) begin
    hold45 <= adder_sum;
  end

  assign sum_valid = tree_valid[ADD_STAGES] & tree_final[ADD_STAGES];
  assign sum_set = tree_tag[ADD_STAGES];
  assign sum_data = adder_sum;

  // Set ownership, registered from next cycle's state: pending ops, a
  // waiting reduce, or the tree still reading the set

  logic [1:0] busy_next;

  for (genvar set = 0; set < 2; set++) begin : g_free
    logic [LAST:1] pending;

    assign pending[1] = op_valid & (op_set == 1'(set));

    for (genvar stage = 2; stage <= LAST; stage++) begin : g_stage
      assign pending[stage] = stage_valid[stage-1] & (stage_set[stage-1] == 1'(set));
    end

    assign busy_next[set] = (pending != '0)
                          | (wait_valid_next & (wait_set_next == 1'(set)))
                          | ((start | phase[1]) & (tree_set_next == 1'(set)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_free <= 2'b11;
    end else begin
      set_free <= ~busy_next;
    end
  end

  // Usage rules

  logic spacing_ok;

  always_comb begin
    spacing_ok = 1'b1;
    for (int stage = 1; stage < SLOTS; stage++) begin
      if (op_product & stage_product[stage] & (stage_set[stage] == op_set) & (stage_slot[stage] == op_slot)) begin
        spacing_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!init_valid || set_free[init_set]);
      assert (spacing_ok);
      assert (!op_valid || op_kind != 2'd3);
      assert (!op_product || op_slot < 3'(SLOTS));
      assert (!(arrive && wait_valid && !tree_idle));
    end
  end

endmodule
