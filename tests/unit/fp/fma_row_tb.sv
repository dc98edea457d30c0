// FMA row testbench

module fma_row_tb;

  localparam int MUL_STAGES = trsv_pkg::FMA_MUL_STAGES;
  localparam int ADD_STAGES = trsv_pkg::ADD_STAGES;
  localparam int LAST = MUL_STAGES + trsv_pkg::SLOTS - 1;
  localparam int LATENCY = trsv_pkg::FMA_REDUCE_LATENCY;
  localparam int MAX_STEPS = 16384;
  localparam int MAX_SUMS = 1024;
  localparam int TIMEOUT = 1000;

  localparam logic [3:0] STEP_INIT = 4'd1;
  localparam logic [3:0] STEP_PRODUCT = 4'd2;
  localparam logic [3:0] STEP_REDUCE = 4'd3;
  localparam logic [3:0] STEP_IDLE = 4'd4;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic        rst_n;
  logic        op_valid;
  logic [1:0]  op_kind;
  logic        op_set;
  logic [2:0]  op_slot;
  logic [31:0] op_a;
  logic [31:0] op_x;
  logic        init_valid;
  logic        init_set;
  logic [31:0] init_value;
  logic [1:0]  set_free;
  logic        sum_valid;
  logic        sum_set;
  logic [31:0] sum_data;

  fma_row u_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_set      (op_set),
    .op_slot     (op_slot),
    .op_a        (op_a),
    .op_x        (op_x),
    .init_valid  (init_valid),
    .init_set    (init_set),
    .init_value  (init_value),
    .set_free    (set_free),
    .sum_valid   (sum_valid),
    .sum_set     (sum_set),
    .sum_data    (sum_data)
  );

  // Step word: type, merge with next, set, slot, kind, a, x
  logic [83:0] steps [0:MAX_STEPS];
  logic [35:0] sums [0:MAX_SUMS];

  int step_count;
  int sum_count;
  int step;
  int received;
  int failures;
  int free_failures;
  int cycle;
  int idle_left;
  int waited;
  int products;
  int reduces;
  int queued;

  // Timing model of the reduce tree
  int tree_next;
  int last_issue [2];
  int read_end [2];
  int expected_cycle [$];

  function automatic logic [3:0] step_type(input int index);
    step_type = steps[index + 1][83:80];
  endfunction

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("  cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive one op from the step list and track its timing
  task automatic issue(input int index);
    logic set;
    int   start;
    set = steps[index + 1][72];
    op_valid = 1'b1;
    op_set = set;
    op_slot = steps[index + 1][70:68];
    op_a = steps[index + 1][63:32];
    op_x = steps[index + 1][31:0];
    last_issue[set] = cycle;
    if (step_type(index) == STEP_REDUCE) begin
      op_kind = 2'd2;
      start = (cycle + LAST > tree_next) ? cycle + LAST : tree_next;
      if (start > cycle + LAST) begin
        queued++;
      end
      tree_next = start + 2 * ADD_STAGES + 2;
      read_end[set] = start + 2;
      expected_cycle.push_back(start + 3 * ADD_STAGES + 1);
      reduces++;
    end else begin
      op_kind = {1'b0, steps[index + 1][64]};
      products++;
    end
  endtask

  initial begin
    $readmemh("tests/cases/fp/row_steps.hex", steps);
    $readmemh("tests/cases/fp/row_sums.hex", sums);
    step_count = int'(steps[0]);
    sum_count = int'(sums[0]);
    $display("fma_row_tb: %0d steps, %0d sums, reduce latency %0d", step_count, sum_count, LATENCY);
    if (step_count <= 0 || step_count > MAX_STEPS || sum_count <= 0 || sum_count > MAX_SUMS) begin
      $display("FAIL: fma_row_tb cannot read tests/cases/fp/row_steps.hex or row_sums.hex");
      $fatal(1);
    end

    failures = 0;
    if (LAST + 3 * ADD_STAGES + 1 != LATENCY) begin
      fail($sformatf("FMA_REDUCE_LATENCY %0d does not match the row schedule", LATENCY));
    end

    rst_n = 1'b0;
    op_valid = 1'b0;
    init_valid = 1'b0;
    op_kind = 2'd0;
    op_set = 1'b0;
    op_slot = 3'd0;
    op_a = 32'd0;
    op_x = 32'd0;
    init_set = 1'b0;
    init_value = 32'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    step = 0;
    received = 0;
    free_failures = 0;
    cycle = 0;
    idle_left = 0;
    waited = 0;
    products = 0;
    reduces = 0;
    queued = 0;
    tree_next = 0;
    for (int set = 0; set < 2; set++) begin
      last_issue[set] = -100;
      read_end[set] = -100;
    end

    while ((step < step_count || received < sum_count) && cycle < 4 * step_count + 1000) begin
      @(negedge clk);

      // Check sums, in order and on the modelled cycle
      if (sum_valid) begin
        if (received >= sum_count) begin
          fail("unexpected sum");
        end else begin
          if (expected_cycle.size() == 0 || expected_cycle[0] != cycle) begin
            fail($sformatf("sum %0d on the wrong cycle", received));
          end
          if (expected_cycle.size() != 0) begin
            void'(expected_cycle.pop_front());
          end
          if ({3'd0, sum_set, sum_data} !== sums[received + 1]) begin
            fail($sformatf("sum %0d: set %0d %08h, expected set %0d %08h", received, sum_set, sum_data,
                           sums[received + 1][32], sums[received + 1][31:0]));
          end
          received++;
          if (received % 50 == 0) begin
            $display("fma_row_tb: %0d of %0d sums, %0d failed", received, sum_count, failures);
          end
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] < cycle) begin
        fail($sformatf("sum %0d missing", received));
        void'(expected_cycle.pop_front());
      end

      // Check set_free against the model
      for (int set = 0; set < 2; set++) begin
        if (set_free[set] !== !(cycle <= last_issue[set] + LAST || cycle <= read_end[set])) begin
          free_failures++;
          if (free_failures <= 5) begin
            fail($sformatf("set_free[%0d] = %b", set, set_free[set]));
          end
        end
      end

      // Drive the next step
      op_valid = 1'b0;
      init_valid = 1'b0;
      if (idle_left > 0) begin
        idle_left--;
      end else if (step < step_count) begin
        case (step_type(step))
          STEP_IDLE: begin
            idle_left = int'(steps[step + 1][63:32]) - 1;
            step++;
          end
          STEP_INIT: begin
            if (set_free[steps[step + 1][72]]) begin
              init_valid = 1'b1;
              init_set = steps[step + 1][72];
              init_value = steps[step + 1][63:32];
              waited = 0;
              step++;

              // Issue the next op in the same cycle when the init asks for it
              if (steps[step][76] && step < step_count
                  && (step_type(step) == STEP_PRODUCT || step_type(step) == STEP_REDUCE)) begin
                issue(step);
                step++;
              end
            end else begin
              waited++;
              if (waited > TIMEOUT) begin
                fail("set never freed");
                step = step_count;
              end
            end
          end
          default: begin
            issue(step);
            step++;
          end
        endcase
      end

      @(posedge clk);
      cycle++;
    end

    if (received != sum_count) begin
      fail($sformatf("%0d of %0d sums received", received, sum_count));
    end
    if (failures == 0) begin
      $display("PASS: fma_row_tb %0d products, %0d reduces (%0d queued), %0d sums in %0d cycles", products, reduces,
               queued, received, cycle);
      $finish;
    end else begin
      $display("FAIL: fma_row_tb %0d failures (%0d on set_free) in %0d sums", failures, free_failures, received);
      $fatal(1);
    end
  end

endmodule
