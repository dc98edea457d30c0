// Adder testbench

module fp_add_tb;

  localparam int STAGES = trsv_pkg::ADD_STAGES;
  localparam int MAX_VECTORS = 65536;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Vector word: a, b, expected
  logic [95:0] vectors [0:MAX_VECTORS];

  logic [STAGES-1:0] enable;
  logic [31:0]       a;
  logic [31:0]       b;
  logic [31:0]       sum;

  fp_add u_add (
    .clk          (clk),
    .test_enable  (1'b0),
    .stage_enable (enable),
    .a            (a),
    .b            (b),
    .sum          (sum)
  );

  // Index of the vector held at each stage, -1 for a bubble
  int stage_index [0:STAGES];
  int count;
  int issued;
  int checked;
  int failures;
  int cycle;

  initial begin
    $readmemh("tests/cases/fp/add_vectors.hex", vectors);
    count = int'(vectors[0]);
    $display("fp_add_tb: %0d vectors, %0d stages", count, STAGES);
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("FAIL: fp_add_tb cannot read tests/cases/fp/add_vectors.hex");
      $fatal(1);
    end

    for (int stage = 0; stage <= STAGES; stage++) begin
      stage_index[stage] = -1;
    end
    issued = 0;
    checked = 0;
    failures = 0;
    cycle = 0;

    while (checked < count) begin
      @(negedge clk);

      // Check the registered sum
      if (stage_index[STAGES] >= 0) begin
        logic [95:0] vector;
        vector = vectors[stage_index[STAGES] + 1];
        if (sum !== vector[31:0]) begin
          failures++;
          if (failures <= 10) begin
            $display("  mismatch %0d: %08h + %08h got %08h expected %08h", stage_index[STAGES],
                     vector[95:64], vector[63:32], sum, vector[31:0]);
          end
        end
        checked++;
        if (checked % 10000 == 0) begin
          $display("fp_add_tb: %0d of %0d checked, %0d failed", checked, count, failures);
        end
      end

      // Issue the next vector, with a bubble every fifth cycle
      stage_index[0] = -1;
      if (issued < count && cycle % 5 != 2) begin
        stage_index[0] = issued;
        a = vectors[issued + 1][95:64];
        b = vectors[issued + 1][63:32];
        issued++;
      end

      for (int stage = 0; stage < STAGES; stage++) begin
        enable[stage] = stage_index[stage] >= 0;
      end

      @(posedge clk);
      cycle++;
      for (int stage = STAGES; stage > 0; stage--) begin
        stage_index[stage] = stage_index[stage - 1];
      end
    end

    if (failures == 0) begin
      $display("PASS: fp_add_tb %0d of %0d vectors", checked, count);
      $finish;
    end else begin
      $display("FAIL: fp_add_tb %0d of %0d vectors mismatched", failures, checked);
      $fatal(1);
    end
  end

endmodule
