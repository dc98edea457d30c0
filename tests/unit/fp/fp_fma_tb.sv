// FMA datapath testbench

module fp_fma_tb;

  localparam int MUL_STAGES = trsv_pkg::FMA_MUL_STAGES;
  localparam int READ = MUL_STAGES;
  localparam int LAST = MUL_STAGES + 5;
  localparam int MAX_VECTORS = 65536;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vector word: kind, a, x, c, expected
  logic [131:0] vectors [0:MAX_VECTORS];

  logic [MUL_STAGES-1:0] mul_enable;
  logic [4:0]            add_enable;
  logic [31:0]           a;
  logic [31:0]           x;
  logic                  negate;
  logic                  product_sign;
  logic signed [9:0]     product_exponent;
  logic [46:0]           product_fraction;
  logic                  product_nan;
  logic                  product_inf;
  logic                  product_zero;
  logic [31:0]           addend;
  logic [31:0]           result;

  fp_mul u_mul (
    .clk              (clk),
    .test_enable      (1'b0),
    .stage_enable     (mul_enable),
    .a                (a),
    .x                (x),
    .negate           (negate),
    .product_sign     (product_sign),
    .product_exponent (product_exponent),
    .product_fraction (product_fraction),
    .product_nan      (product_nan),
    .product_inf      (product_inf),
    .product_zero     (product_zero)
  );

  fp_fma_add u_add (
    .clk              (clk),
    .test_enable      (1'b0),
    .stage_enable     (add_enable),
    .product_sign     (product_sign),
    .product_exponent (product_exponent),
    .product_fraction (product_fraction),
    .product_nan      (product_nan),
    .product_inf      (product_inf),
    .product_zero     (product_zero),
    .addend           (addend),
    .result           (result)
  );

  // Index of the vector held at each stage, -1 for a bubble
  int stage_index [0:LAST];
  int count;
  int issued;
  int checked;
  int failures;
  int cycle;

  initial begin
    $readmemh("tests/cases/fp/fma_vectors.hex", vectors);
    count = int'(vectors[0]);
    $display("fp_fma_tb: %0d vectors, %0d multiply stages", count, MUL_STAGES);
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("FAIL: fp_fma_tb cannot read tests/cases/fp/fma_vectors.hex");
      $fatal(1);
    end

    for (int stage = 0; stage <= LAST; stage++) begin
      stage_index[stage] = -1;
    end
    issued = 0;
    checked = 0;
    failures = 0;
    cycle = 0;

    while (checked < count) begin
      @(negedge clk);

      // Check the result leaving the last stage
      if (stage_index[LAST] >= 0) begin
        logic [128:0] vector;
        vector = vectors[stage_index[LAST] + 1][128:0];
        if (result !== vector[31:0]) begin
          failures++;
          if (failures <= 10) begin
            $display("  mismatch %0d: %s a=%08h x=%08h c=%08h got %08h expected %08h", stage_index[LAST],
                     vector[128] ? "c+a*x" : "c-a*x", vector[127:96], vector[95:64], vector[63:32],
                     result, vector[31:0]);
          end
        end
        checked++;
        if (checked % 10000 == 0) begin
          $display("fp_fma_tb: %0d of %0d checked, %0d failed", checked, count, failures);
        end
      end

      // Present the addend to the op entering the loop
      addend = (stage_index[READ] >= 0) ? vectors[stage_index[READ] + 1][63:32] : 32'hxxxxxxxx;

      // Issue the next vector, with a bubble every seventh cycle
      stage_index[0] = -1;
      if (issued < count && cycle % 7 != 3) begin
        stage_index[0] = issued;
        a = vectors[issued + 1][127:96];
        x = vectors[issued + 1][95:64];
        negate = ~vectors[issued + 1][128];
        issued++;
      end

      for (int stage = 0; stage < MUL_STAGES; stage++) begin
        mul_enable[stage] = stage_index[stage] >= 0;
      end
      for (int stage = 0; stage < 5; stage++) begin
        add_enable[stage] = stage_index[READ + stage] >= 0;
      end

      @(posedge clk);
      cycle++;
      for (int stage = LAST; stage > 0; stage--) begin
        stage_index[stage] = stage_index[stage - 1];
      end
    end

    if (failures == 0) begin
      $display("PASS: fp_fma_tb %0d of %0d vectors", checked, count);
      $finish;
    end else begin
      $display("FAIL: fp_fma_tb %0d of %0d vectors mismatched", failures, checked);
      $fatal(1);
    end
  end

endmodule
