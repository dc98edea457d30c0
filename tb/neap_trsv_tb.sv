// NEAP-TRSV top-level testbench

`timescale 1ns/1ps

module neap_trsv_tb;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONFIG = 8'h04;
  localparam logic [7:0] ROWS = 8'h08;
  localparam logic [7:0] COMMAND = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] IRQ_STATUS = 8'h14;
  localparam logic [7:0] IRQ_ENABLE = 8'h18;
  localparam logic [7:0] ERROR = 8'h1C;
  localparam logic [7:0] CYCLES = 8'h20;
  localparam logic [7:0] COLUMNS = 8'h24;
  localparam logic [7:0] ROWS_DONE = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h4E540001;

  // Bits above the decoded byte must be ignored, so every access carries some
  localparam logic [31:0] BASE = 32'h6A5C_3100;

  localparam logic [2:0] DONE = 3'b001;
  localparam logic [2:0] UNLOADED = 3'b010;
  localparam logic [2:0] IRQ_ERROR = 3'b100;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int ERROR_LIMIT = 40;

  // Pass record fields
  localparam int P_CONFIG = 0;
  localparam int P_COUNT = 1;
  localparam int P_COLUMNS = 2;
  localparam int P_ROWS_DONE = 3;
  localparam int P_LANE_START = 4;
  localparam int P_RHS_START = 8;
  localparam int P_SOL_START = 9;
  localparam int P_LANE_BEATS = 10;
  localparam int P_RHS_BEATS = 14;
  localparam int P_SOL_BEATS = 15;
  localparam int P_LANE_COLUMNS = 16;
  localparam int P_MARK_LANE = 17;
  localparam int P_MARK_BEAT = 18;

  // Clocks
  localparam real HCLK_DELAY = 0.37;
  localparam real HCLK_HALF = 1.25;
  real clk_half = 0.45;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #HCLK_DELAY;
    forever #HCLK_HALF hclk = ~hclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Number the rising edges of hclk from time, so that a process resumed at an edge gets its own edge
  function automatic int edge_at(realtime moment);
    return int'((moment - HCLK_DELAY - HCLK_HALF) / (2.0 * HCLK_HALF));
  endfunction

  function automatic int hclk_edge();
    return edge_at($realtime);
  endfunction

  // Time since the last rising edge of clk
  function automatic real clk_phase();
    return $realtime - clk_half - 2.0 * clk_half * $floor(($realtime - clk_half) / (2.0 * clk_half));
  endfunction

  // Design
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  // Assert both resets by a falling edge just after time zero
  // A reset that starts low has no edge, so a flop with an asynchronous reset would
  // keep its start state until the first clock edge, which a random start exposes.
  initial begin
    #0.01;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Judge the design's assertions from the end of the first core reset
  // The lanes take their reset from a register of the top, so a netlist that starts from
  // a random state runs its lanes for one cycle before they are reset, and their usage
  // assertions would judge that cycle.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b0);
    @(posedge rst_n);
    $asserton(0, dut);
  end

  logic [255:0] mat_tdata [4];
  logic [3:0]   mat_tvalid;
  logic [3:0]   mat_tlast;
  logic [3:0]   mat_tready;
  logic [255:0] rhs_tdata;
  logic         rhs_tvalid;
  logic         rhs_tlast;
  logic         rhs_tready;
  logic [255:0] sol_tdata;
  logic         sol_tvalid;
  logic         sol_tlast;
  logic         sol_tready;
  logic [511:0] mrb_in_data;
  logic [39:0]  mrb_in_ctrl;
  logic [511:0] mrb_out_data;
  logic [39:0]  mrb_out_ctrl;
  logic         ahb_sel;
  logic         ahb_write;
  logic [31:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic [2:0]   ahb_size;
  logic [2:0]   ahb_burst;
  logic [3:0]   ahb_prot;
  logic [31:0]  ahb_wdata;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         irq;
  logic [39:0]  scan_out;
  logic         test_mode = 1'b0;

  neap_trsv dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mat0_tdata   (mat_tdata[0]),
    .mat0_tvalid  (mat_tvalid[0]),
    .mat0_tlast   (mat_tlast[0]),
    .mat0_tready  (mat_tready[0]),
    .mat1_tdata   (mat_tdata[1]),
    .mat1_tvalid  (mat_tvalid[1]),
    .mat1_tlast   (mat_tlast[1]),
    .mat1_tready  (mat_tready[1]),
    .mat2_tdata   (mat_tdata[2]),
    .mat2_tvalid  (mat_tvalid[2]),
    .mat2_tlast   (mat_tlast[2]),
    .mat2_tready  (mat_tready[2]),
    .mat3_tdata   (mat_tdata[3]),
    .mat3_tvalid  (mat_tvalid[3]),
    .mat3_tlast   (mat_tlast[3]),
    .mat3_tready  (mat_tready[3]),
    .rhs_tdata    (rhs_tdata),
    .rhs_tvalid   (rhs_tvalid),
    .rhs_tlast    (rhs_tlast),
    .rhs_tready   (rhs_tready),
    .sol_tdata    (sol_tdata),
    .sol_tvalid   (sol_tvalid),
    .sol_tlast    (sol_tlast),
    .sol_tready   (sol_tready),
    .mrb_in_data  (mrb_in_data),
    .mrb_in_ctrl  (mrb_in_ctrl),
    .mrb_out_data (mrb_out_data),
    .mrb_out_ctrl (mrb_out_ctrl),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_write    (ahb_write),
    .ahb_ready    (ahb_readyout),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  // Stream controls
  int   mat_stop [4];
  int   mat_gap [4];
  int   mat_jump_to [4];
  int   mat_position [4];
  int   mat_taken [4];
  int   mat_errors [4];
  int   mat_count [4];
  logic stream_jump = 1'b0;

  int   rhs_stop = 0;
  int   rhs_gap = 0;
  int   rhs_jump_to = 0;
  int   rhs_position;
  int   rhs_taken;
  int   rhs_errors;
  int   rhs_count = 0;

  int   sol_stop = 0;
  int   sol_ready = 100;
  int   sol_jump_to = 0;
  int   sol_position;
  int   sol_taken;
  int   sol_errors;
  int   sol_count = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      mat_stop[lane] = 0;
      mat_gap[lane] = 0;
      mat_jump_to[lane] = 0;
      mat_count[lane] = 0;
    end
  end

  // Stream gates: a beat at or above the allowed index must not be taken. A START opens the next
  // pass's beats once the previous unload has sent tlast and, for the matrix, the load has ended.
  int mat_allowed [4] = '{0, 0, 0, 0};
  int rhs_allowed = 0;
  int gate_lane [4] = '{0, 0, 0, 0};
  int gate_rhs = 0;
  int gate_need_sol = 0;
  int gate_need_rhs = 0;
  int gate_requests = 0;
  int mat_gate_served = 0;
  int rhs_gate_served = 0;

  always @(posedge clk) begin
    if (rhs_gate_served != gate_requests && sol_taken >= gate_need_sol) begin
      rhs_allowed <= gate_rhs;
      rhs_gate_served <= gate_requests;
    end
    if (mat_gate_served != gate_requests && sol_taken >= gate_need_sol && rhs_taken >= gate_need_rhs) begin
      for (int lane = 0; lane < 4; lane++) mat_allowed[lane] <= gate_lane[lane];
      mat_gate_served <= gate_requests;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tb_matrix_source u_source (
      .clk         (clk),
      .cycle       (cycle),
      .lane        (lane),
      .stop_at     (mat_stop[lane]),
      .gap_pct     (mat_gap[lane]),
      .jump        (stream_jump),
      .jump_to     (mat_jump_to[lane]),
      .allowed_below (mat_allowed[lane]),
      .position    (mat_position[lane]),
      .taken       (mat_taken[lane]),
      .errors      (mat_errors[lane]),
      .tdata       (mat_tdata[lane]),
      .tvalid      (mat_tvalid[lane]),
      .tlast       (mat_tlast[lane]),
      .tready      (mat_tready[lane])
    );
  end

  tb_rhs_source u_rhs (
    .clk         (clk),
    .cycle       (cycle),
    .stop_at     (rhs_stop),
    .gap_pct     (rhs_gap),
    .jump        (stream_jump),
    .jump_to     (rhs_jump_to),
    .allowed_below (rhs_allowed),
    .position    (rhs_position),
    .taken       (rhs_taken),
    .errors      (rhs_errors),
    .tdata       (rhs_tdata),
    .tvalid      (rhs_tvalid),
    .tlast       (rhs_tlast),
    .tready      (rhs_tready)
  );

  tb_solution_sink u_sink (
    .clk       (clk),
    .cycle     (cycle),
    .stop_at   (sol_stop),
    .ready_pct (sol_ready),
    .jump      (stream_jump),
    .jump_to   (sol_jump_to),
    .position  (sol_position),
    .taken     (sol_taken),
    .errors    (sol_errors),
    .tdata     (sol_tdata),
    .tvalid    (sol_tvalid),
    .tlast     (sol_tlast),
    .tready    (sol_tready)
  );

  tb_ahb_master u_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .cycle    (cycle),
    .sel      (ahb_sel),
    .addr     (ahb_addr),
    .trans    (ahb_trans),
    .write    (ahb_write),
    .size     (ahb_size),
    .burst    (ahb_burst),
    .prot     (ahb_prot),
    .wdata    (ahb_wdata),
    .rdata    (ahb_rdata),
    .readyout (ahb_readyout),
    .resp     (ahb_resp)
  );

  tb_passthrough_check u_passthrough (
    .clk      (clk),
    .cycle    (cycle),
    .in_data  (mrb_in_data),
    .in_ctrl  (mrb_in_ctrl),
    .out_data (mrb_out_data),
    .out_ctrl (mrb_out_ctrl)
  );

  tb_reset_check u_reset_check (
    .clk        (clk),
    .cycle      (cycle),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mat_tready (mat_tready),
    .rhs_tready (rhs_tready),
    .sol_tvalid (sol_tvalid)
  );

  // Case data
  string test = "";
  string case_dir = "";
  logic [31:0] meta [8192];
  int pass_count = 0;
  int current_pass = -1;
  int start_cycle = 0;
  int done_cycle = 0;
  int top_errors = 0;
  int cycle_limit = 400000;
  logic [2:0] irq_enable = '0;
  int irq_quiet = 0;

  function automatic int pass_word(int index, int field);
    return int'(meta[32 + 32 * index + field]);
  endfunction

  function automatic int total_errors();
    int sum;
    sum = top_errors + rhs_errors + sol_errors + u_ahb.errors + u_passthrough.errors + u_reset_check.errors;
    for (int lane = 0; lane < 4; lane++) sum += mat_errors[lane];
    return sum;
  endfunction

  function automatic void fail(string message);
    top_errors++;
    $display("ERROR cycle %0d: test %s pass %0d: %s", cycle, test, current_pass, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s: %s", cycle, test, message);
  endfunction

  task automatic finish_bench();
    int errors;
    errors = total_errors();
    note($sformatf("%0d AHB transfers (%0d ERROR responses), %0d pass-through cycles and %0d reset edges checked",
                   u_ahb.transfers, u_ahb.error_responses, u_passthrough.compared, u_reset_check.checked));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_streams();
    note($sformatf("streams at rhs %0d of %0d, solutions %0d of %0d, lanes %0d %0d %0d %0d", rhs_position, rhs_count,
                   sol_position, sol_count, mat_position[0], mat_position[1], mat_position[2], mat_position[3]));
  endtask

  // Watchdog and error limit
  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      report_streams();
      finish_bench();
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("%s: stopped after %0d errors", test, ERROR_LIMIT);
      finish_bench();
    end
  end

  // An interrupt line with every source disabled stays low
  always @(posedge hclk) begin
    if (!hresetn || irq_enable != '0) begin
      irq_quiet <= 0;
    end else begin
      irq_quiet <= irq_quiet + 1;
      if (irq_quiet >= 3 && irq) fail("irq high with every interrupt disabled");
    end
  end

  // Edge at which irq last rose
  int irq_edge = -1;
  always @(posedge irq) irq_edge = hclk_edge();

  // Register access

  // at_edge: the caller is at a rising edge of hclk, and the address phase is sampled at the next one
  task automatic reg_transfer(logic is_write, logic [7:0] offset, logic [31:0] data, int expect_response,
                              logic at_edge, output logic [31:0] read_data, output logic error);
    int previous;
    previous = u_ahb.error_responses;
    u_ahb.transfer(is_write, BASE | 32'(offset), 3'd2, data, expect_response, at_edge, read_data);
    error = u_ahb.error_responses != previous;
    if (is_write && !error && offset == IRQ_ENABLE) irq_enable = data[2:0];
  endtask

  task automatic reg_access(logic is_write, logic [7:0] offset, logic [31:0] data, int expect_response,
                            output logic [31:0] read_data, output logic error);
    reg_transfer(is_write, offset, data, expect_response, 1'b0, read_data, error);
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    reg_access(1'b1, offset, data, 0, ignored, error);
  endtask

  task automatic reg_write_error(logic [7:0] offset, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    reg_access(1'b1, offset, data, 1, ignored, error);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] data);
    logic error;
    reg_access(1'b0, offset, 32'd0, 0, data, error);
  endtask

  task automatic reg_expect(logic [7:0] offset, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, offset,
                     value, expected, mask));
    end
  endtask

  // Check that IRQ_STATUS bits and irq agree once a status read shows an enabled bit
  task automatic check_irq_follows(logic [31:0] status, string what);
    repeat (2) @(posedge hclk);
    if ((status[2:0] & irq_enable) != '0 && !irq) begin
      fail($sformatf("%s: IRQ_STATUS 0x%0h with IRQ_ENABLE 0x%0h but irq low", what, status, irq_enable));
    end
  endtask

  task automatic clear_status();
    logic [31:0] value;
    reg_read(IRQ_STATUS, value);
    if (value[2:0] != '0) reg_write(IRQ_STATUS, {29'd0, value[2:0]});
  endtask

  // Wait until IRQ_STATUS has shown every wanted bit, clearing what it shows
  task automatic wait_status(logic [2:0] wanted, logic allow_error, int timeout, output logic [2:0] seen);
    logic [31:0] value;
    int limit;
    limit = cycle + timeout;
    seen = '0;
    while ((seen & wanted) != wanted) begin
      while (!irq && cycle < limit) @(posedge hclk);
      if (!irq) begin
        fail($sformatf("no interrupt for IRQ_STATUS 0x%0h within %0d cycles (seen 0x%0h)", wanted, timeout, seen));
        report_streams();
        finish_bench();
      end
      reg_read(IRQ_STATUS, value);
      if ((value[2:0] & irq_enable) == '0) begin
        fail($sformatf("irq high while IRQ_STATUS reads 0x%08h", value));
        return;
      end
      if (value[0] && !seen[0]) done_cycle = cycle;
      seen |= value[2:0];
      if (value[2] && !allow_error) begin
        logic [31:0] error_bits;
        reg_read(ERROR, error_bits);
        fail($sformatf("ERROR interrupt, ERROR register 0x%08h", error_bits));
      end
      check_irq_follows(value, "status read");
      reg_write(IRQ_STATUS, {29'd0, value[2:0]});
      repeat (3) @(posedge hclk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int timeout, string what);
    logic [31:0] value;
    int limit;
    limit = cycle + timeout;
    forever begin
      reg_read(STATUS, value);
      if (value[1:0] == 2'b00) break;
      if (cycle >= limit) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d cycles", what, value, timeout));
        break;
      end
      wait_cycles(20);
    end
  endtask

  // Wait for the stream positions to reach a pass boundary
  task automatic wait_streams(int index, int timeout, string what);
    int limit;
    limit = cycle + timeout;
    while (cycle < limit) begin
      logic reached;
      reached = rhs_position >= pass_word(index, P_RHS_START) + pass_word(index, P_RHS_BEATS)
                && sol_position >= pass_word(index, P_SOL_START) + pass_word(index, P_SOL_BEATS);
      for (int lane = 0; lane < 4; lane++) begin
        reached &= mat_position[lane] >= pass_word(index, P_LANE_START + lane) + pass_word(index, P_LANE_BEATS + lane);
      end
      if (reached) return;
      @(posedge clk);
    end
    fail($sformatf("%s: streams of pass %0d not finished after %0d cycles (rhs %0d, solutions %0d, lanes %0d %0d %0d %0d)",
                   what, index, timeout, rhs_position, sol_position, mat_position[0], mat_position[1],
                   mat_position[2], mat_position[3]));
  endtask

  // Streams and passes

  task automatic load_case(string name);
    logic [31:0] lane_words [4];
    case_dir = {"tests/cases/", name};
    $readmemh({case_dir, "/meta.hex"}, meta);
    pass_count = int'(meta[0]);
    for (int lane = 0; lane < 4; lane++) begin
      mat_count[lane] = int'(meta[1 + lane]);
      lane_words[lane] = meta[5 + lane];
      mat_stop[lane] = mat_count[lane];
    end
    rhs_count = int'(meta[9]);
    sol_count = int'(meta[10]);
    g_lane[0].u_source.load({case_dir, "/lane0.hex"}, {case_dir, "/lane0_data.hex"}, mat_count[0], lane_words[0]);
    g_lane[1].u_source.load({case_dir, "/lane1.hex"}, {case_dir, "/lane1_data.hex"}, mat_count[1], lane_words[1]);
    g_lane[2].u_source.load({case_dir, "/lane2.hex"}, {case_dir, "/lane2_data.hex"}, mat_count[2], lane_words[2]);
    g_lane[3].u_source.load({case_dir, "/lane3.hex"}, {case_dir, "/lane3_data.hex"}, mat_count[3], lane_words[3]);
    u_rhs.load({case_dir, "/rhs.hex"}, rhs_count);
    u_sink.load({case_dir, "/sol.hex"}, sol_count);
    rhs_stop = rhs_count;
    sol_stop = sol_count;
    note($sformatf("case %s: %0d passes, lane beats %0d %0d %0d %0d, %0d rhs beats, %0d solution beats", name,
                   pass_count, mat_count[0], mat_count[1], mat_count[2], mat_count[3], rhs_count, sol_count));
  endtask

  task automatic set_traffic(int mat_gap_pct, int rhs_gap_pct, int sol_ready_pct);
    for (int lane = 0; lane < 4; lane++) mat_gap[lane] = mat_gap_pct;
    rhs_gap = rhs_gap_pct;
    sol_ready = sol_ready_pct;
  endtask

  // Move every stream to the start of a pass; the host restarts its streams after a core reset
  task automatic jump_streams(int index);
    for (int lane = 0; lane < 4; lane++) mat_jump_to[lane] = pass_word(index, P_LANE_START + lane);
    rhs_jump_to = pass_word(index, P_RHS_START);
    sol_jump_to = pass_word(index, P_SOL_START);
    @(posedge clk);
    #0.1;
    stream_jump = 1'b1;
    @(posedge clk);
    #0.1;
    stream_jump = 1'b0;
    @(posedge clk);
  endtask

  // Allow the beats of passes up to index once its wait (and load) allow them, or at once
  task automatic arm_gates(int index, logic at_once);
    logic [31:0] config_bits;
    config_bits = 32'(pass_word(index, P_CONFIG));
    for (int lane = 0; lane < 4; lane++) begin
      gate_lane[lane] = index + 1 < pass_count ? pass_word(index + 1, P_LANE_START + lane) : mat_count[lane];
    end
    gate_rhs = index + 1 < pass_count ? pass_word(index + 1, P_RHS_START) : rhs_count;
    gate_need_sol = at_once ? 0 : pass_word(index, P_SOL_START);
    gate_need_rhs = at_once || !config_bits[1] ? 0 : pass_word(index, P_RHS_START) + pass_word(index, P_RHS_BEATS);
    gate_requests++;
  endtask

  task automatic configure(int index);
    reg_write(CONFIG, 32'(pass_word(index, P_CONFIG)));
    reg_write(ROWS, 32'(pass_word(index, P_COUNT)));
  endtask

  task automatic start(int index);
    current_pass = index;
    clear_status();
    arm_gates(index, 1'b0);
    start_cycle = cycle;
    reg_write(COMMAND, 32'd1);
    note($sformatf("pass %0d started: N %0d, CONFIG 0x%0h, %0d columns expected", index, pass_word(index, P_COUNT),
                   pass_word(index, P_CONFIG), pass_word(index, P_COLUMNS)));
  endtask

  // Counters of the run just finished
  task automatic check_counters(int index, output int cycles, output int columns);
    logic [31:0] value;
    reg_read(COLUMNS, value);
    columns = int'(value);
    if (columns != pass_word(index, P_COLUMNS)) begin
      fail($sformatf("COLUMNS %0d, expected %0d", columns, pass_word(index, P_COLUMNS)));
    end
    reg_expect(ROWS_DONE, 32'(pass_word(index, P_ROWS_DONE)), '1, "ROWS_DONE after the run");
    reg_read(CYCLES, value);
    cycles = int'(value);
    if (cycles < pass_word(index, P_LANE_COLUMNS) || cycles > done_cycle - start_cycle) begin
      fail($sformatf("CYCLES %0d outside %0d (busiest lane's columns) to %0d (START to DONE seen)", cycles,
                     pass_word(index, P_LANE_COLUMNS), done_cycle - start_cycle));
    end
    note($sformatf("pass %0d run: %0d columns in %0d cycles", index, columns, cycles));
  endtask

  // Unload of a pass whose DONE has been handled
  task automatic finish_unload(int index, logic [2:0] seen, int timeout);
    logic [2:0] more;
    logic [31:0] config_bits;
    int limit;
    config_bits = 32'(pass_word(index, P_CONFIG));
    if (!config_bits[2]) return;
    if (!seen[1]) wait_status(UNLOADED, 1'b0, timeout, more);
    limit = cycle + 200;
    while (sol_position < pass_word(index, P_SOL_START) + pass_word(index, P_SOL_BEATS) && cycle < limit) begin
      @(posedge clk);
    end
    if (sol_position < pass_word(index, P_SOL_START) + pass_word(index, P_SOL_BEATS)) begin
      fail($sformatf("UNLOADED raised with %0d of %0d solution beats taken",
                     sol_position - pass_word(index, P_SOL_START), pass_word(index, P_SOL_BEATS)));
    end
    note($sformatf("pass %0d unloaded: %0d solution beats", index, pass_word(index, P_SOL_BEATS)));
  endtask

  // Whole pass: command, DONE, counters, unload, quiet status
  task automatic run_pass(int index, int timeout);
    logic [2:0] seen;
    int cycles;
    int columns;
    configure(index);
    start(index);
    wait_status(DONE, 1'b0, timeout, seen);
    reg_expect(STATUS, 32'd0, 32'h1, "BUSY after DONE");
    check_counters(index, cycles, columns);
    finish_unload(index, seen, timeout);
    wait_idle(400, "after the pass");
    reg_expect(ERROR, 32'd0, 32'h3, "ERROR after a clean pass");
  endtask

  // Reset release with the first AHB access in the first cycle after it
  task automatic release_ahb_reset();
    logic [31:0] value;
    logic error;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    irq_enable = '0;
    u_ahb.transfer(1'b0, BASE | 32'(ID), 3'd2, 32'd0, 0, 1'b1, value);
    if (value !== ID_VALUE) fail($sformatf("first read after hresetn: ID 0x%08h", value));
  endtask

  task automatic check_reset_values(logic core_idle);
    reg_expect(ID, ID_VALUE, '1, "reset value");
    reg_expect(CONFIG, 32'd0, 32'h7, "reset value");
    reg_expect(ROWS, 32'd1024, 32'h7FF, "reset value");
    reg_expect(COMMAND, 32'd0, '1, "COMMAND reads 0");
    reg_expect(IRQ_STATUS, 32'd0, 32'h7, "reset value");
    reg_expect(IRQ_ENABLE, 32'd0, 32'h7, "reset value");
    reg_expect(ERROR, 32'd0, 32'h3, "reset value");
    if (core_idle) begin
      reg_expect(STATUS, 32'd0, 32'h7, "reset value");
      reg_expect(CYCLES, 32'd0, '1, "reset value");
      reg_expect(COLUMNS, 32'd0, '1, "reset value");
      reg_expect(ROWS_DONE, 32'd0, '1, "reset value");
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(24);
    #0.13;
    rst_n = 1'b1;
    wait_cycles(8);
    release_ahb_reset();
    check_reset_values(1'b1);
    reg_write(IRQ_ENABLE, 32'h7);
  endtask

  task automatic end_checks();
    logic [31:0] value;
    wait_cycles(50);
    reg_read(IRQ_STATUS, value);
    if (value[2:0] == '0) begin
      repeat (3) @(posedge hclk);
      if (irq) fail("irq high with IRQ_STATUS clear");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (mat_position[lane] != mat_count[lane]) begin
        fail($sformatf("lane %0d stream stopped at beat %0d of %0d", lane, mat_position[lane], mat_count[lane]));
      end
    end
    if (rhs_position != rhs_count) fail($sformatf("rhs stream stopped at beat %0d of %0d", rhs_position, rhs_count));
    if (sol_position != sol_count) fail($sformatf("%0d of %0d solution beats received", sol_position, sol_count));
  endtask

  // Runs

  task automatic test_workload();
    logic [2:0] seen;
    int cycles;
    int columns;
    int whole;
    load_case("workload");
    cycle_limit = 120000;
    power_on();
    configure(0);
    start(0);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_status(DONE, 1'b0, 80000, seen);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    check_counters(0, cycles, columns);
    if (cycles > 0) begin
      whole = (10000 * columns) / (4 * cycles);
      $display("FIGURE solve_rate_pct %0d.%02d", whole / 100, whole % 100);
      $display("FIGURE cycles %0d", cycles);
      if (whole < 8500) note($sformatf("solve rate %0d.%02d%% is below the goal of 85%%", whole / 100, whole % 100));
    end
    finish_unload(0, seen, 20000);
    wait_idle(400, "after the workload");
    end_checks();
  endtask

  task automatic test_sequence(string name, int mat_gap_pct, int rhs_gap_pct, int sol_ready_pct, int limit);
    load_case(name);
    cycle_limit = limit;
    power_on();
    set_traffic(mat_gap_pct, rhs_gap_pct, sol_ready_pct);
    for (int index = 0; index < pass_count; index++) run_pass(index, limit);
    end_checks();
  endtask

  task automatic test_deadlock_abort();
    logic [2:0] seen;
    logic [31:0] value;
    int raised;
    int limit;
    int cycles;
    int columns;
    load_case("deadlock_abort");
    cycle_limit = 80000;
    power_on();

    // Wrong row order, then ABORT
    configure(0);
    start(0);
    wait_status(IRQ_ERROR, 1'b1, 8000, seen);
    raised = cycle - start_cycle;
    if (seen[0]) fail("DONE raised by a deadlocked pass");
    reg_expect(ERROR, 32'h1, '1, "DEADLOCK after the wrong order");
    reg_expect(STATUS, 32'h1, '1, "BUSY while deadlocked");
    if (raised < 1024) fail($sformatf("DEADLOCK after %0d cycles, the count is 1024", raised));
    note($sformatf("DEADLOCK seen %0d cycles after START, aborting", raised));
    arm_gates(0, 1'b1);
    reg_write(COMMAND, 32'd2);
    reg_write_error(COMMAND, 32'd1);
    reg_write(COMMAND, 32'd2);
    wait_idle(12000, "abort of the deadlocked pass");
    wait_streams(0, 200, "abort of the deadlocked pass");
    reg_expect(ROWS_DONE, 32'(pass_word(0, P_ROWS_DONE)), '1, "ROWS_DONE after the abort");
    reg_expect(ERROR, 32'h1, '1, "DEADLOCK kept through the abort");
    reg_expect(COLUMNS, 32'd0, '1, "COLUMNS after an abort keeps the last finished run");
    reg_expect(IRQ_STATUS, 32'd0, '1, "no interrupt from the abort");

    // Corrected order
    run_pass(1, 20000);

    // A 3,000-cycle pause of lane 0 in mid-row
    mat_stop[pass_word(2, P_MARK_LANE)] = pass_word(2, P_MARK_BEAT);
    configure(2);
    start(2);
    limit = cycle + 8000;
    while (mat_position[0] < pass_word(2, P_MARK_BEAT) && cycle < limit) @(posedge clk);
    note("lane 0 paused for 3000 cycles");
    wait_cycles(3000);
    reg_expect(ERROR, 32'd0, '1, "no DEADLOCK during a stream pause");
    reg_expect(IRQ_STATUS, 32'd0, 32'h5, "no interrupt during a stream pause");
    mat_stop[0] = mat_count[0];
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(2, cycles, columns);
    finish_unload(2, seen, 20000);
    wait_idle(400, "after the pause");

    // Lane 3 starts 1,100 cycles late
    mat_stop[3] = pass_word(3, P_MARK_BEAT);
    configure(3);
    start(3);
    limit = cycle + 4000;
    while (mat_taken[0] <= pass_word(3, P_LANE_START) && cycle < limit) @(posedge clk);
    note("lane 3 held for 1100 cycles after lane 0 starts");
    wait_cycles(1100);
    reg_expect(ERROR, 32'd0, '1, "no DEADLOCK while a lane starts late");
    mat_stop[3] = mat_count[3];
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(3, cycles, columns);
    finish_unload(3, seen, 20000);
    wait_idle(400, "after the late lane");

    // ABORT in the middle of the load
    rhs_stop = pass_word(4, P_MARK_BEAT);
    configure(4);
    start(4);
    limit = cycle + 4000;
    while (rhs_position < rhs_stop && cycle < limit) @(posedge clk);
    wait_cycles(50);
    reg_expect(STATUS, 32'h1, '1, "BUSY while loading");
    note("abort during the load");
    arm_gates(4, 1'b1);
    reg_write(COMMAND, 32'd2);
    wait_cycles(100);
    rhs_stop = rhs_count;
    wait_idle(8000, "abort during the load");
    wait_streams(4, 200, "abort during the load");
    reg_expect(ROWS_DONE, 32'd0, '1, "ROWS_DONE after an abort in the load");
    reg_expect(COLUMNS, 32'(pass_word(3, P_COLUMNS)), '1, "COLUMNS after an abort keeps the last finished run");
    clear_status();

    // Stream error raises the ERROR interrupt, then ABORT
    configure(5);
    start(5);
    wait_status(IRQ_ERROR, 1'b1, 4000, seen);
    reg_read(ERROR, value);
    if (!value[1]) fail($sformatf("ERROR 0x%08h after an off-diagonal column past its row, STREAM expected", value));
    note("STREAM error seen, aborting");
    arm_gates(5, 1'b1);
    reg_write(COMMAND, 32'd2);
    wait_idle(8000, "abort after a stream error");
    wait_streams(5, 200, "abort after a stream error");
    clear_status();

    // Clean pass after the aborts
    run_pass(6, 20000);
    end_checks();
  endtask

  // Core reset at an arbitrary time, then START at the first chance
  task automatic core_reset(int next, string where);
    logic [31:0] value;
    logic [31:0] ignored;
    logic error;
    int attempts;
    int asserted;
    note($sformatf("core reset %s", where));
    @(posedge clk);
    #(clk_half * 0.7);
    rst_n = 1'b0;
    asserted = cycle;
    reg_read(STATUS, value);
    if (value !== 32'h4) fail($sformatf("STATUS 0x%08h in core reset, expected only CORE_RESET", value));
    reg_write_error(COMMAND, 32'd1);
    reg_write_error(COMMAND, 32'd2);
    configure(next);
    reg_expect(IRQ_STATUS, 32'd0, 32'h7, "no interrupt from a core reset");
    while (cycle < asserted + 40) @(posedge clk);
    jump_streams(next);
    wait_cycles(3);
    #(clk_half * 0.3);
    rst_n = 1'b1;

    // First START that the core accepts
    attempts = 0;
    current_pass = next;
    clear_status();
    arm_gates(next, 1'b0);
    forever begin
      start_cycle = cycle;
      reg_access(1'b1, COMMAND, 32'd1, 2, ignored, error);
      attempts++;
      if (!error || attempts > 8) break;
    end
    if (error || attempts > 3) fail($sformatf("COMMAND answered with ERROR %0d times after the core reset", attempts - !error));
    note($sformatf("pass %0d started by START number %0d after the core reset", next, attempts));
  endtask

  task automatic finish_started_pass(int index, int timeout);
    logic [2:0] seen;
    int cycles;
    int columns;
    wait_status(DONE, 1'b0, timeout, seen);
    check_counters(index, cycles, columns);
    finish_unload(index, seen, timeout);
    wait_idle(400, "after the pass");
  endtask

  task automatic test_core_reset();
    logic [2:0] seen;
    int limit;
    load_case("core_reset");
    cycle_limit = 60000;
    power_on();
    set_traffic(20, 20, 70);

    // In the load
    configure(0);
    start(0);
    limit = cycle + 4000;
    while (rhs_position < pass_word(0, P_RHS_START) + 50 && cycle < limit) @(posedge clk);
    core_reset(1, "in the load");

    // In the run
    limit = cycle + 8000;
    while (mat_position[0] < pass_word(1, P_LANE_START) + 120 && cycle < limit) @(posedge clk);
    core_reset(2, "in the run");

    // In the unload
    begin
      int cycles;
      int columns;
      wait_status(DONE, 1'b0, 10000, seen);
      check_counters(2, cycles, columns);
    end
    limit = cycle + 4000;
    while (sol_position < pass_word(2, P_SOL_START) + 40 && cycle < limit) @(posedge clk);
    core_reset(3, "in the unload");
    finish_started_pass(3, 10000);
    end_checks();
  endtask

  task automatic hresetn_pulse(string where);
    note($sformatf("AHB reset %s", where));
    @(posedge hclk);
    #0.9;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    if (irq) fail("irq high in AHB reset");
    repeat (4) @(posedge hclk);
    release_ahb_reset();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [2:0] seen;
    int limit;
    int cycles;
    int columns;
    load_case("ahb");
    cycle_limit = 60000;
    power_on();

    // Read and write back, unused bits read 0
    reg_write(CONFIG, 32'h5);
    reg_expect(CONFIG, 32'h5, '1, "CONFIG written");
    reg_write(CONFIG, 32'hFFFF_FFFA);
    reg_expect(CONFIG, 32'h2, '1, "CONFIG with unused bits written");
    reg_write(ROWS, 32'd1);
    reg_expect(ROWS, 32'd1, '1, "ROWS written");
    reg_write(ROWS, 32'd513);
    reg_expect(ROWS, 32'd513, '1, "ROWS written");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFD);
    reg_expect(IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE with unused bits written");
    u_ahb.transfer(1'b0, 32'hFFFF_FF00 | 32'(ID), 3'd2, 32'd0, 0, 1'b0, value);
    if (value !== ID_VALUE) fail($sformatf("ID at another base reads 0x%08h", value));
    u_ahb.write_then_read(BASE | 32'(CONFIG), 32'h6, BASE | 32'(CONFIG), value);
    if (value !== 32'h6) fail($sformatf("read right behind a write of CONFIG gives 0x%08h", value));
    u_ahb.idle_select = 1'b1;
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h0, '1, "W1C of zero");
    reg_write(COMMAND, 32'd0);
    reg_write(COMMAND, 32'd2);
    reg_expect(STATUS, 32'h0, '1, "ABORT with no command");
    u_ahb.idle_select = 1'b0;

    // ERROR responses
    note("unmapped offsets, sizes, alignment and read-only registers");
    for (int offset = 'h2C; offset <= 'hFC; offset += 'h14) begin
      u_ahb.transfer(1'b0, BASE | 32'(offset), 3'd2, 32'd0, 1, 1'b0, value);
      u_ahb.transfer(1'b1, BASE | 32'(offset), 3'd2, 32'h1, 1, 1'b0, value);
    end
    u_ahb.transfer(1'b0, BASE | 32'hFC, 3'd2, 32'd0, 1, 1'b0, value);
    for (int size_code = 0; size_code < 8; size_code++) begin
      if (size_code == 2) continue;
      u_ahb.transfer(1'b0, BASE | 32'(ID), 3'(size_code), 32'd0, 1, 1'b0, value);
      u_ahb.transfer(1'b1, BASE | 32'(CONFIG), 3'(size_code), 32'h1, 1, 1'b0, value);
    end
    u_ahb.transfer(1'b0, BASE | 32'h06, 3'd2, 32'd0, 1, 1'b0, value);
    u_ahb.transfer(1'b1, BASE | 32'h09, 3'd2, 32'd7, 1, 1'b0, value);
    u_ahb.transfer(1'b1, BASE | 32'h05, 3'd0, 32'h1, 1, 1'b0, value);
    reg_expect(CONFIG, 32'h6, '1, "CONFIG after refused writes");
    reg_expect(ROWS, 32'd513, '1, "ROWS after a misaligned write");
    reg_write_error(ID, 32'h0);
    reg_write_error(STATUS, 32'h7);
    reg_write_error(ERROR, 32'h3);
    reg_write_error(CYCLES, 32'h1);
    reg_write_error(COLUMNS, 32'h1);
    reg_write_error(ROWS_DONE, 32'h1);
    reg_expect(ID, ID_VALUE, '1, "ID after a write");
    reg_write_error(ROWS, 32'd0);
    reg_write_error(ROWS, 32'd1025);
    reg_write_error(ROWS, 32'h0001_0004);
    reg_expect(ROWS, 32'd513, '1, "ROWS after refused values");
    reg_write_error(COMMAND, 32'd3);
    reg_expect(STATUS, 32'h0, '1, "START with ABORT refused");
    reg_write(ROWS, 32'd1024);
    reg_expect(ROWS, 32'd1024, '1, "ROWS of 1024");
    reg_write(IRQ_ENABLE, 32'h7);

    // START, CONFIG and ROWS while BUSY, UNLOADING while the unload waits
    mat_stop[0] = pass_word(0, P_MARK_BEAT);
    sol_stop = pass_word(0, P_SOL_START);
    configure(0);
    start(0);
    reg_expect(STATUS, 32'h1, '1, "BUSY after START");
    reg_write_error(COMMAND, 32'd1);
    reg_write_error(CONFIG, 32'h1);
    reg_write_error(ROWS, 32'd7);
    reg_expect(CONFIG, 32'(pass_word(0, P_CONFIG)), '1, "CONFIG after a write while BUSY");
    reg_expect(ROWS, 32'(pass_word(0, P_COUNT)), '1, "ROWS after a write while BUSY");
    mat_stop[0] = mat_count[0];
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(0, cycles, columns);
    reg_expect(STATUS, 32'h2, '1, "UNLOADING while the unload waits");
    sol_stop = sol_count;
    finish_unload(0, seen, 20000);
    wait_idle(400, "after the unload");

    // AHB reset in the middle of a run
    configure(1);
    start(1);
    limit = cycle + 8000;
    while (mat_position[0] < pass_word(1, P_LANE_START) + 300 && cycle < limit) @(posedge clk);
    hresetn_pulse("in the run");
    check_reset_values(1'b0);
    reg_expect(STATUS, 32'h1, '1, "BUSY of the run across the AHB reset");
    wait_streams(1, 20000, "pass after an AHB reset");
    wait_idle(400, "after the pass across an AHB reset");
    reg_expect(IRQ_STATUS, 32'd0, '1, "events of a command across an AHB reset");
    reg_write(IRQ_ENABLE, 32'h7);

    // AHB reset right behind START: the command runs once or not at all
    configure(2);
    start(2);
    hresetn_pulse("right after START");
    wait_cycles(400);
    if (rhs_position > pass_word(2, P_RHS_START)) begin
      note("the START before the AHB reset was taken");
      wait_streams(2, 20000, "pass started before an AHB reset");
      wait_idle(400, "after the pass around an AHB reset");
      reg_expect(IRQ_STATUS, 32'd0, '1, "events of a command across an AHB reset");
      reg_write(IRQ_ENABLE, 32'h7);
    end else begin
      note("the START before the AHB reset was dropped, starting again");
      reg_write(IRQ_ENABLE, 32'h7);
      run_pass(2, 20000);
    end
    wait_cycles(400);
    if (rhs_position != pass_word(3, P_RHS_START) || mat_position[0] != pass_word(3, P_LANE_START)) begin
      fail("streams of the next pass taken without a START");
    end

    // Normal pass after both resets
    run_pass(3, 20000);

    // A write in the first cycle after hresetn rises ends only once its register is out of reset
    write_after_ahb_reset();

    // Commands that run through an AHB reset, ABORT against the end of a run, transfers in AHB reset
    counters_across_ahb_reset(4);
    abort_race(5);
    traffic_in_ahb_reset();
    start_across_ahb_reset(18);
    run_pass(19, 8000);
    end_checks();
  endtask

  // The write's address phase ends at the first hclk edge after the pin rises. The registers leave reset
  // at the second edge, so the write must not end there.
  task automatic write_after_ahb_reset();
    logic [31:0] ignored;
    note("AHB reset, then a write of IRQ_ENABLE in the first cycle after hresetn rises");
    @(posedge hclk);
    #0.9;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    irq_enable = '0;
    u_ahb.transfer(1'b1, BASE | 32'(IRQ_ENABLE), 3'd2, 32'h5, 0, 1'b1, ignored);
    if (u_ahb.last_waits < 2) begin
      fail($sformatf("first write after hresetn ended after %0d wait states, while the registers were in reset",
                     u_ahb.last_waits));
    end
    irq_enable = 3'h5;
    reg_expect(IRQ_ENABLE, 32'h5, '1, "first write after hresetn");
    reg_write(IRQ_ENABLE, 32'h7);
  endtask

  // Hold hresetn low for the given number of hclk edges and release it just after the last of them
  task automatic hold_ahb_reset(int edges);
    @(posedge hclk);
    #0.9;
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    irq_enable = '0;
  endtask

  // Wait for the load phase
  task automatic wait_load(int timeout);
    int limit;
    limit = cycle + timeout;
    while (!rhs_tready && cycle < limit) @(posedge clk);
    if (!rhs_tready) fail($sformatf("no load phase (rhs_tready 1) within %0d cycles of START", timeout));
  endtask

  // Counters of a command that runs through an AHB reset
  task automatic counters_across_ahb_reset(int index);
    logic [31:0] value;
    logic error;
    int cycles;
    int columns;
    int earlier_errors;
    rhs_stop = pass_word(index, P_RHS_START);
    configure(index);
    start(index);
    wait_load(2000);
    note($sformatf("AHB reset in the load of pass %0d", index));
    hold_ahb_reset(6);
    reg_transfer(1'b0, ID, 32'd0, 0, 1'b1, value, error);
    if (value !== ID_VALUE) fail($sformatf("first read after hresetn: ID 0x%08h", value));
    reg_write(IRQ_ENABLE, 32'h7);

    // Send the load and the matrix streams in full
    rhs_stop = rhs_count;
    wait_idle(20000, "pass run through an AHB reset");
    done_cycle = cycle;
    repeat (6) @(posedge hclk);
    wait_streams(index, 200, "pass run through an AHB reset");
    earlier_errors = top_errors;
    check_counters(index, cycles, columns);
    if (top_errors != earlier_errors) fail("counters miss the run of a command started before hresetn");
    reg_expect(IRQ_STATUS, 32'd0, 32'h7, "no interrupt for a command started before hresetn");
  endtask

  // ABORT against the end of a 16-row run. A reference run gives the number of hclk edges from the
  // START address phase to the edge D at which DONE is set, which is one edge before irq rises because
  // irq is registered from IRQ_STATUS. The same pass then runs again with its START at the same phase of
  // clk, so that D is known, and ABORT is written to end k edges before D.
  task automatic abort_race(int first);
    logic [2:0] seen;
    logic [31:0] ignored;
    logic error;
    int start_edge;
    int lead;
    int cycles;
    int columns;
    real phase;
    reg_write(IRQ_ENABLE, 32'h1);
    set_traffic(0, 0, 100);

    // Reference run
    configure(first);
    current_pass = first;
    clear_status();
    arm_gates(first, 1'b0);
    irq_edge = -1;
    @(posedge hclk);
    start_edge = hclk_edge() + 1;
    phase = clk_phase();
    start_cycle = cycle;
    reg_transfer(1'b1, COMMAND, 32'd1, 0, 1'b1, ignored, error);
    wait_status(DONE, 1'b0, 4000, seen);
    lead = irq_edge - 1 - start_edge;
    check_counters(first, cycles, columns);
    wait_idle(400, "after the reference pass");
    note($sformatf("pass %0d: DONE set %0d hclk edges after the START address phase", first, lead));

    for (int k = 2; k <= 5; k++) begin
      race_pass(first + 3 * k - 5, k, lead, phase, 1'b0, cycles, columns);
      race_pass(first + 3 * k - 4, k, lead, phase, 1'b1, cycles, columns);
    end
    reg_write(IRQ_ENABLE, 32'h7);
  endtask

  // One run of the race. With writes 0, STATUS is read at edges D+1, D+3, D+5 and D+7. With writes 1,
  // CONFIG, ROWS and START of the next pass follow from edge D+1, at which irq rises, and then STATUS.
  // cycles and columns are the figures of the last finished run.
  task automatic race_pass(int index, int k, int lead, real phase, logic writes, inout int cycles,
                           inout int columns);
    logic        write_list [4];
    logic [31:0] address_list [4];
    logic [31:0] data_list [4];
    logic        error_list [4];
    logic [31:0] value_list [4];
    logic [31:0] value;
    logic [31:0] ignored;
    logic        error;
    logic        done_won;
    logic        next_started;
    int          done_edge;
    int          abort_edge;
    int          stop;
    real         offset;
    string       what;
    string       refused;
    what = $sformatf("ABORT ending %0d edges before DONE, STATUS reads", k);
    if (writes) what = $sformatf("ABORT ending %0d edges before DONE, next command", k);

    configure(index);
    current_pass = index;
    clear_status();
    arm_gates(index, 1'b0);

    // Start at the reference run's phase of clk
    stop = cycle + 200;
    do begin
      @(posedge hclk);
      offset = clk_phase() - phase;
      offset -= 2.0 * clk_half * $floor(offset / (2.0 * clk_half) + 0.5);
    end while ((offset > 0.01 || offset < -0.01) && cycle < stop);
    if (offset > 0.01 || offset < -0.01) fail($sformatf("%s: no hclk edge at the reference phase of clk", what));
    done_edge = hclk_edge() + 1 + lead;
    irq_edge = -1;
    start_cycle = cycle;
    reg_transfer(1'b1, COMMAND, 32'd1, 0, 1'b1, ignored, error);

    while (hclk_edge() < done_edge - k - 3) @(posedge hclk);
    reg_transfer(1'b1, COMMAND, 32'd2, 0, 1'b1, ignored, error);
    abort_edge = edge_at(u_ahb.last_end);
    if (abort_edge != done_edge - k) begin
      fail($sformatf("%s: ABORT ended at edge %0d, %0d edges before the expected DONE", what, abort_edge,
                     done_edge - abort_edge));
    end

    while (hclk_edge() < done_edge) @(posedge hclk);
    if (writes) begin
      write_list = '{1'b1, 1'b1, 1'b1, 1'b0};
      address_list = '{BASE | CONFIG, BASE | ROWS, BASE | COMMAND, BASE | STATUS};
      // Set the pass words one by one, because Verilator evaluates function calls inside an assignment
      // pattern wrongly
      data_list = '{32'd0, 32'd0, 32'd1, 32'd0};
      data_list[0] = 32'(pass_word(index + 1, P_CONFIG));
      data_list[1] = 32'(pass_word(index + 1, P_COUNT));
      arm_gates(index + 1, 1'b0);
    end else begin
      write_list = '{1'b0, 1'b0, 1'b0, 1'b0};
      address_list = '{BASE | STATUS, BASE | STATUS, BASE | STATUS, BASE | STATUS};
      data_list = '{32'd0, 32'd0, 32'd0, 32'd0};
    end
    u_ahb.back_to_back(4, write_list, address_list, data_list, error_list, value_list);
    next_started = writes && !error_list[2];
    if (next_started) start_cycle = cycle;

    reg_read(IRQ_STATUS, value);
    done_won = value[0];
    if (done_won) begin
      done_cycle = cycle;
      if (irq_edge - 1 != done_edge) begin
        fail($sformatf("%s: DONE set at edge %0d, expected at %0d as in the reference run", what, irq_edge - 1,
                       done_edge));
      end
      refused = "";
      if (writes) begin
        if (error_list[0]) refused = {refused, " CONFIG"};
        if (error_list[1]) refused = {refused, " ROWS"};
        if (error_list[2]) refused = {refused, " START"};
        if (refused != "") fail($sformatf("%s: ERROR for%s written from the edge at which irq rises", what, refused));
        if (next_started && !value_list[3][0]) fail($sformatf("%s: STATUS 0x%08h after START", what, value_list[3]));
        reg_expect(ROWS_DONE, 32'(pass_word(index, P_COUNT)), '1, $sformatf("%s: ROWS_DONE", what));
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (error_list[i] || value_list[i][0]) refused = {refused, $sformatf(" D+%0d", 2 * i + 1)};
        end
        if (refused != "") fail($sformatf("%s: STATUS reads BUSY after DONE, at edges%s", what, refused));
        check_counters(index, cycles, columns);
      end
      reg_write(IRQ_STATUS, 32'(DONE));
      repeat (3) @(posedge hclk);
      note($sformatf("%s: DONE won, set at edge %0d, ABORT ended at %0d", what, irq_edge - 1, abort_edge));
    end else begin
      // The abort won: no DONE, ROWS_DONE holds the rows written, the counters keep the last finished run
      reg_read(ROWS_DONE, value);
      if (value > 32'(pass_word(index, P_COUNT))) fail($sformatf("%s: ROWS_DONE %0d after the abort", what, value));
      reg_expect(COLUMNS, 32'(columns), '1, $sformatf("%s: COLUMNS of the last finished run", what));
      reg_expect(CYCLES, 32'(cycles), '1, $sformatf("%s: CYCLES of the last finished run", what));
      if (!next_started) begin
        wait_idle(4000, what);
        wait_streams(index, 400, what);
        reg_expect(IRQ_STATUS, 32'd0, 32'h7, $sformatf("%s: no interrupt from the abort", what));
      end
      note($sformatf("%s: the abort won, ROWS_DONE %0d, ABORT ended at edge %0d", what, value, abort_edge));
    end

    // Run the next command, started above or now
    if (writes) begin
      current_pass = index + 1;
      if (!next_started) begin
        wait_idle(4000, what);
        configure(index + 1);
        start(index + 1);
      end
      finish_started_pass(index + 1, 4000);
      reg_read(CYCLES, value);
      cycles = int'(value);
      reg_read(COLUMNS, value);
      columns = int'(value);
    end else if (done_won) begin
      wait_idle(400, what);
    end
  endtask

  // Transfers from a master outside the AHB reset, which keeps issuing them while hresetn is low
  task automatic traffic_in_ahb_reset();
    logic        write_list [8];
    logic [31:0] address_list [8];
    logic [31:0] data_list [8];
    logic [31:0] value;
    logic        error;
    int          bad;
    int          earlier_errors;
    string       first_bad;
    string       first;
    write_list = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    address_list = '{BASE | CONFIG, BASE | ID, BASE | ERROR, BASE | STATUS, BASE | ROWS, BASE | CYCLES,
                     BASE | IRQ_ENABLE, BASE | ROWS_DONE};
    data_list = '{32'h7, 32'h0, 32'h3, 32'h0, 32'h5, 32'h0, 32'h7, 32'h0};
    for (int trial = 0; trial < 2; trial++) begin
      first = "read of ID";
      if (trial == 1) first = "write of IRQ_ENABLE";
      note($sformatf("transfers at every edge of a 12-edge AHB reset, then a %s", first));
      @(posedge hclk);
      #0.9;
      hresetn = 1'b0;
      u_ahb.traffic(12, write_list, address_list, data_list, bad, first_bad);
      #0.1;
      hresetn = 1'b1;
      irq_enable = '0;
      if (bad != 0) begin
        fail($sformatf("AHB reset with transfers: %0d edges after the fourth without OKAY, first %s", bad, first_bad));
      end

      // First transfer after the release, then every register at its reset value
      if (trial == 0) begin
        reg_transfer(1'b0, ID, 32'd0, 0, 1'b1, value, error);
        if (value !== ID_VALUE) fail($sformatf("first read after an AHB reset with transfers: ID 0x%08h", value));
      end else begin
        reg_transfer(1'b1, IRQ_ENABLE, 32'h5, 0, 1'b1, value, error);
        reg_expect(IRQ_ENABLE, 32'h5, '1, "first write after an AHB reset with transfers");
        reg_write(IRQ_ENABLE, 32'h0);
      end
      earlier_errors = top_errors;
      check_reset_values(1'b1);
      if (top_errors != earlier_errors) fail("a transfer issued in AHB reset was taken");
    end
    reg_write(IRQ_ENABLE, 32'h7);
  endtask

  // AHB reset while a command is held in its load or run, with START or a STATUS read as the first
  // transfer after the release
  task automatic first_after_ahb_reset(logic start_first, string where);
    logic [31:0] value;
    logic error;
    string first;
    first = "a read of STATUS";
    if (start_first) first = "START";
    note($sformatf("AHB reset with the command %s, then %s", where, first));
    hold_ahb_reset(6);
    if (start_first) begin
      reg_transfer(1'b1, COMMAND, 32'd1, 2, 1'b1, value, error);
      if (!error) begin
        fail($sformatf("START as the first transfer after hresetn, with the command %s, answered OKAY", where));
      end
    end else begin
      reg_transfer(1'b0, STATUS, 32'd0, 0, 1'b1, value, error);
      if (value[2:0] !== 3'b001) begin
        fail($sformatf("first read after hresetn, with the command %s: STATUS 0x%08h, BUSY expected", where, value));
      end
      reg_access(1'b1, COMMAND, 32'd1, 2, value, error);
      if (!error) fail($sformatf("START after hresetn, with the command %s, answered OKAY", where));
    end

    // The held command keeps BUSY
    for (int read = 0; read < 3; read++) begin
      reg_read(STATUS, value);
      if (value[2:0] !== 3'b001) begin
        fail($sformatf("STATUS 0x%08h after hresetn, with the command %s, BUSY expected", value, where));
        break;
      end
    end
  endtask

  // START refused after an AHB reset until the command started before it has ended
  task automatic start_across_ahb_reset(int index);
    logic [31:0] value;
    logic        reached;
    int          limit;
    int          cycles;
    int          columns;
    int          earlier_errors;
    rhs_stop = pass_word(index, P_RHS_START);
    for (int lane = 0; lane < 4; lane++) mat_stop[lane] = pass_word(index, P_LANE_START + lane);
    configure(index);
    start(index);
    wait_load(2000);
    first_after_ahb_reset(1'b0, "in its load");
    first_after_ahb_reset(1'b1, "in its load");

    // Let the load end and hold the matrix streams
    rhs_stop = rhs_count;
    limit = cycle + 4000;
    while (mat_tready != 4'hF && cycle < limit) @(posedge clk);
    if (mat_tready != 4'hF) fail($sformatf("matrix streams not ready in the run (%b)", mat_tready));
    first_after_ahb_reset(1'b0, "in its run");
    first_after_ahb_reset(1'b1, "in its run");

    // Release the streams; BUSY must hold until every beat of the run is taken
    reg_write(IRQ_ENABLE, 32'h7);
    for (int lane = 0; lane < 4; lane++) mat_stop[lane] = mat_count[lane];
    limit = cycle + 8000;
    do begin
      reg_read(STATUS, value);
    end while (value[0] && cycle < limit);
    if (value[0]) fail("BUSY still 1 after the streams of the command held through hresetn were released");
    done_cycle = cycle;
    reached = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      reached &= mat_position[lane] >= pass_word(index, P_LANE_START + lane) + pass_word(index, P_LANE_BEATS + lane);
    end
    if (!reached) fail("BUSY read 0 before the command started ahead of hresetn had taken its matrix streams");
    repeat (6) @(posedge hclk);
    earlier_errors = top_errors;
    check_counters(index, cycles, columns);
    if (top_errors != earlier_errors) fail("counters miss the run of a command held through hresetn");
    reg_expect(IRQ_STATUS, 32'd0, 32'h7, "no interrupt for a command started before hresetn");

    // The refused STARTs left no command behind
    wait_cycles(200);
    reg_expect(STATUS, 32'd0, 32'h7, "after the command held through hresetn");
  endtask

  task automatic test_pass_boundary();
    logic [2:0] seen;
    int cycles;
    int columns;
    int limit;
    load_case("pass_boundary");
    cycle_limit = 60000;
    power_on();
    set_traffic(10, 10, 60);

    // Pass 0 with its unload held
    sol_stop = pass_word(0, P_SOL_START);
    configure(0);
    start(0);
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(0, cycles, columns);

    // Pass 1 started during that unload, its load stalled in the middle
    rhs_stop = pass_word(1, P_MARK_BEAT);
    configure(1);
    current_pass = 1;
    arm_gates(1, 1'b0);
    start_cycle = cycle;
    reg_write(COMMAND, 32'd1);
    note("pass 1 started while the unload of pass 0 is held");
    reg_expect(STATUS, 32'h3, '1, "BUSY and UNLOADING");
    wait_cycles(2000);
    sol_stop = pass_word(1, P_SOL_START);
    note("unload of pass 0 released");
    limit = cycle + 8000;
    while ((sol_position < pass_word(1, P_SOL_START) || rhs_position < rhs_stop) && cycle < limit) @(posedge clk);
    wait_cycles(500);
    rhs_stop = rhs_count;
    note("load of pass 1 released");
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(1, cycles, columns);

    // Pass 2 in place, started while the unload of pass 1 is held
    configure(2);
    current_pass = 2;
    clear_status();
    arm_gates(2, 1'b0);
    start_cycle = cycle;
    reg_write(COMMAND, 32'd1);
    note("pass 2 started while the unload of pass 1 is held");
    wait_cycles(1500);
    sol_stop = sol_count;
    note("unload of pass 1 released");
    wait_status(UNLOADED, 1'b0, 20000, seen);
    if (seen[0]) fail("DONE of pass 2 before the unload of pass 1 ended");
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(2, cycles, columns);
    finish_unload(2, seen, 20000);
    wait_idle(400, "after pass 2");
    end_checks();
  endtask

  // Directed run

  // Switch to another case with every stream at its start. A source never takes back a beat that it
  // offers, so a case that holds lanes back stops every matrix stream before the jump.
  task automatic open_case(string name, int budget, logic hold_matrix);
    load_case(name);
    for (int lane = 0; lane < 4; lane++) begin
      mat_allowed[lane] = 0;
      if (hold_matrix) mat_stop[lane] = 0;
    end
    rhs_allowed = 0;
    set_traffic(0, 0, 100);
    jump_streams(0);
    cycle_limit = cycle + budget;
  endtask

  // First beat after a pass
  function automatic int pass_end(int index, int lane);
    return index + 1 < pass_count ? pass_word(index + 1, P_LANE_START + lane) : mat_count[lane];
  endfunction

  // Let a lane's stream run to the end of a pass and stop there, before it offers the next pass's beat
  function automatic void release_lane(int index, int lane);
    mat_stop[lane] = pass_end(index, lane);
  endfunction

  // Wait for the first beat of a lane's pass to be taken
  task automatic wait_first_beat(int index, int lane, int timeout);
    int limit;
    limit = cycle + timeout;
    while (mat_taken[lane] <= pass_word(index, P_LANE_START + lane) && cycle < limit) @(posedge clk);
    if (mat_taken[lane] <= pass_word(index, P_LANE_START + lane)) begin
      fail($sformatf("no beat of lane %0d taken within %0d cycles", lane, timeout));
    end
  endtask

  // Whole pass with one lane held until another lane's first beat is taken, and delay cycles more. Every
  // stream stops at the end of the pass, so that the next pass can hold any lane.
  task automatic run_pass_staggered(int index, int held, int lead, int delay, int timeout);
    logic [2:0] seen;
    int cycles;
    int columns;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != held) release_lane(index, lane);
    end
    configure(index);
    start(index);
    wait_first_beat(index, lead, timeout);
    wait_cycles(delay);
    release_lane(index, held);
    wait_status(DONE, 1'b0, timeout, seen);
    reg_expect(STATUS, 32'd0, 32'h1, "BUSY after DONE");
    check_counters(index, cycles, columns);
    finish_unload(index, seen, timeout);
    wait_idle(400, "after the pass");
    reg_expect(ERROR, 32'd0, 32'h3, "ERROR after a clean pass");
  endtask

  // Write START until the block takes it, so that the command follows the previous one at once
  task automatic start_when_idle(int index, int timeout, output int attempts);
    logic [31:0] ignored;
    logic error;
    int limit;
    limit = cycle + timeout;
    current_pass = index;
    arm_gates(index, 1'b0);
    attempts = 0;
    do begin
      start_cycle = cycle;
      reg_access(1'b1, COMMAND, 32'd1, 2, ignored, error);
      attempts++;
    end while (error && cycle < limit);
    if (error) fail($sformatf("START refused for %0d cycles after an abort", timeout));
  endtask

  // Rows 4 and 5 of lane 0 against three writes into bank 0, at every offset of lane 0's stream
  task automatic directed_read_order();
    open_case("read_order", 40000, 1'b1);
    note($sformatf("dispatch_read_order: lane 0 released 0 to %0d cycles after lane 1", pass_count - 1));
    for (int index = 0; index < pass_count; index++) run_pass_staggered(index, 0, 1, index, 4000);
    end_checks();
  endtask

  // Abort around the grants of four writes into bank 0, then START as soon as BUSY falls. The four
  // writes are granted about 70 cycles after the run begins.
  localparam int ABORT_WRITE_FIRST = 44;

  task automatic directed_abort_write();
    int attempts;
    int most;
    open_case("abort_write", 80000, 1'b0);
    note($sformatf("abort_write_in_flight: ABORT %0d to %0d cycles after the first beat", ABORT_WRITE_FIRST,
                   ABORT_WRITE_FIRST + pass_count / 2 - 1));
    configure(0);
    most = 0;
    for (int step = 0; step < pass_count / 2; step++) begin
      start(2 * step);
      wait_first_beat(2 * step, 0, 4000);
      wait_cycles(ABORT_WRITE_FIRST + step);
      arm_gates(2 * step, 1'b1);
      reg_write(COMMAND, 32'd2);
      start_when_idle(2 * step + 1, 4000, attempts);
      if (attempts > most) most = attempts;
      finish_started_pass(2 * step + 1, 8000);
      reg_expect(ERROR, 32'd0, 32'h3, "ERROR after the pass behind an abort");
    end
    note($sformatf("abort_write_in_flight: up to %0d START writes until one was taken", most));
    end_checks();
  endtask

  // Abort in each cycle around lane 0's issue of a read of x(0), whose row lane 1 never sends. The ABORT
  // goes 8 or 9 cycles after START, and lane 0's stream is released 4 to 19 cycles after START, which
  // moves the read from before the abort to after it.
  task automatic directed_abort_held();
    logic [31:0] value;
    open_case("abort_held", 60000, 1'b1);
    note($sformatf("abort_held_read: lane 0 released 4 to %0d cycles after START", 3 + pass_count / 4));
    for (int step = 0; step < pass_count / 2; step++) begin
      release_lane(2 * step, 2);
      release_lane(2 * step, 3);
      configure(2 * step);
      start(2 * step);
      fork
        begin
          wait_cycles(4 + step / 2);
          release_lane(2 * step, 0);
        end
        begin
          wait_cycles(8 + step % 2);
          arm_gates(2 * step, 1'b1);
          reg_write(COMMAND, 32'd2);
        end
      join
      release_lane(2 * step, 1);
      wait_idle(4000, "abort with a parked read");
      wait_streams(2 * step, 400, "abort with a parked read");
      reg_expect(IRQ_STATUS, 32'd0, 32'h7, "no interrupt from the abort");
      reg_read(ROWS_DONE, value);
      if (value > 2) fail($sformatf("ROWS_DONE %0d after the abort, only rows 4 and 5 can be written", value));
      for (int lane = 0; lane < 4; lane++) release_lane(2 * step + 1, lane);
      run_pass(2 * step + 1, 8000);
    end
    end_checks();
  endtask

  // Every row on lane 0, each reading the one before it
  task automatic directed_own_row();
    open_case("own_row", 30000, 1'b0);
    note("own_row_dependency: chains of rows on lane 0 alone");
    for (int index = 0; index < pass_count; index++) run_pass(index, 12000);
    end_checks();
  endtask

  // Two lanes whose next rows wait on the rows that the other lane is finishing (review R20)
  task automatic directed_cross_lane();
    open_case("cross_lane", 40000, 1'b1);
    note("cross_lane_finish: lanes 0 and 1 waiting on each other's finishing rows");
    for (int index = 0; index < pass_count; index++) begin
      run_pass_staggered(index, index % 2, 1 - index % 2, index < 16 ? index / 2 : 3 * (index - 16), 4000);
    end
    end_checks();
  endtask

  // Wide exponents and reduce sums at the FP32 limits, with gaps in the matrix streams
  task automatic directed_sum_register();
    open_case("sum_register", 30000, 1'b0);
    note("sum_register: wide exponents, matrix streams with 50% gaps");
    set_traffic(50, 0, 100);
    for (int index = 0; index < pass_count; index++) run_pass(index, 12000);
    end_checks();
  endtask

  // Short rows behind finishing rows, at three stream rates
  task automatic directed_short_tail();
    open_case("short_tail", 40000, 1'b0);
    note("short_tail: short rows behind finishing rows");
    for (int index = 0; index < pass_count; index++) begin
      set_traffic(index == 0 ? 0 : (index == 1 ? 25 : 60), 0, 100);
      run_pass(index, 12000);
    end
    end_checks();
  endtask

  // Change test_mode between clk edges
  task automatic set_test_mode(logic value);
    @(posedge clk);
    #(clk_half * 0.5);
    test_mode = value;
  endtask

  // Test mode over a port that is ready or valid, which must read 0 until test_mode falls
  task automatic test_mode_window(string what);
    note($sformatf("test_mode raised %s", what));
    set_test_mode(1'b1);
    wait_cycles(60);
    set_test_mode(1'b0);
    wait_cycles(2);
  endtask

  // Stream ports and store writes in test mode
  task automatic directed_test_mode();
    logic [2:0] seen;
    int cycles;
    int columns;
    int limit;
    logic reached;
    open_case("test_mode", 30000, 1'b1);

    // Solution beat waiting at the port
    for (int lane = 0; lane < 4; lane++) release_lane(0, lane);
    sol_stop = pass_word(0, P_SOL_START);
    configure(0);
    start(0);
    wait_status(DONE, 1'b0, 8000, seen);
    check_counters(0, cycles, columns);
    limit = cycle + 2000;
    while (!sol_tvalid && cycle < limit) @(posedge clk);
    wait_cycles(30);
    if (!sol_tvalid) fail("no solution beat waits at the port");
    test_mode_window("over a waiting solution beat");
    if (!sol_tvalid) fail("solution beat gone after test mode");
    sol_stop = sol_count;
    finish_unload(0, seen, 4000);
    wait_idle(400, "after the unload");

    // Load with the right-hand side paused, then the run with every matrix stream paused
    rhs_stop = pass_word(1, P_MARK_BEAT);
    configure(1);
    start(1);
    limit = cycle + 4000;
    while (!(rhs_position >= rhs_stop && !rhs_tvalid && rhs_tready) && cycle < limit) @(posedge clk);
    if (!rhs_tready) fail("load not ready for beats");

    // Let the last beat reach its bank, since a write that meets test mode is dropped
    wait_cycles(10);
    test_mode_window("during the load");
    if (!rhs_tready) fail("load not ready after test mode");
    rhs_stop = rhs_count;
    limit = cycle + 4000;
    while (mat_tready != 4'hF && cycle < limit) @(posedge clk);
    if (mat_tready != 4'hF) fail($sformatf("matrix streams not ready at the start of the run (%b)", mat_tready));
    test_mode_window("at the start of the run");
    if (mat_tready != 4'hF) fail($sformatf("matrix streams not ready after test mode (%b)", mat_tready));
    for (int lane = 0; lane < 4; lane++) release_lane(1, lane);
    wait_status(DONE, 1'b0, 8000, seen);
    check_counters(1, cycles, columns);
    finish_unload(1, seen, 4000);
    wait_idle(400, "after the pass");

    // Every write of pass 2 in test mode: lane 0's only row goes last and every other row reads it.
    // Wait 20 cycles after its last beat so that its index entry is read before the macros are held off.
    for (int lane = 1; lane < 4; lane++) release_lane(2, lane);
    configure(2);
    start(2);
    limit = cycle + 4000;
    do begin
      @(posedge clk);
      reached = 1'b1;
      for (int lane = 1; lane < 4; lane++) begin
        reached &= mat_position[lane] >= pass_word(2, P_LANE_START + lane) + pass_word(2, P_LANE_BEATS + lane);
      end
    end while (!reached && cycle < limit);
    release_lane(2, 0);
    while (mat_position[0] < pass_word(2, P_LANE_START) + pass_word(2, P_LANE_BEATS) && cycle < limit) @(posedge clk);
    wait_cycles(20);
    note("test_mode raised while the run writes every row");
    set_test_mode(1'b1);
    wait_status(DONE, 1'b0, 8000, seen);
    check_counters(2, cycles, columns);
    wait_idle(400, "after the pass in test mode");
    set_test_mode(1'b0);

    // Solve in place from the loaded words, which the writes in test mode must not have replaced
    for (int lane = 0; lane < 4; lane++) release_lane(3, lane);
    run_pass(3, 8000);
    end_checks();
  endtask

  // Results that are the exact low halves of products, over 643 rows
  task automatic directed_product_residual();
    open_case("product_residual", 40000, 1'b0);
    note("product_residual: every result the rounding error of one product, N 643");
    for (int index = 0; index < pass_count; index++) run_pass(index, 30000);
    end_checks();
  endtask

  // Core reset of four hclk cycles, with the host restarting its streams at the next pass
  task automatic short_core_reset(int next);
    logic [31:0] ignored;
    logic error;
    int attempts;
    int asserted;
    @(posedge clk);
    #(clk_half * 0.7);
    rst_n = 1'b0;
    asserted = cycle;
    jump_streams(next);
    while (cycle < asserted + 12) @(posedge clk);
    #(clk_half * 0.3);
    rst_n = 1'b1;
    note($sformatf("core reset of %0d cycles", cycle - asserted));
    current_pass = next;
    configure(next);
    clear_status();
    arm_gates(next, 1'b0);
    attempts = 0;
    do begin
      start_cycle = cycle;
      reg_access(1'b1, COMMAND, 32'd1, 2, ignored, error);
      attempts++;
    end while (error && attempts <= 8);
    if (error) fail("COMMAND refused 8 times after a short core reset");
  endtask

  // Core resets in mid-run
  task automatic directed_short_reset();
    int limit;
    open_case("short_reset", 60000, 1'b0);
    set_traffic(0, 0, 100);
    for (int step = 0; step < pass_count / 2; step++) begin
      configure(2 * step);
      start(2 * step);
      limit = cycle + 8000;
      while (mat_position[0] < pass_word(2 * step, P_MARK_BEAT) && cycle < limit) @(posedge clk);
      note($sformatf("lane 0 at beat %0d of its pass", mat_position[0] - pass_word(2 * step, P_LANE_START)));
      short_core_reset(2 * step + 1);
      finish_started_pass(2 * step + 1, 20000);
      reg_expect(ERROR, 32'd0, 32'h3, "ERROR after the pass behind a core reset");
    end
    end_checks();
  endtask

  // A run longer than 65,536 cycles, which carries into the upper half of the cycle counter
  localparam int LONG_PAUSE = 66000;

  task automatic directed_long_run();
    logic [2:0] seen;
    int cycles;
    int columns;
    int limit;
    open_case("long_run", LONG_PAUSE + 20000, 1'b0);
    mat_stop[0] = pass_word(0, P_MARK_BEAT);
    configure(0);
    start(0);
    limit = cycle + 8000;
    while (mat_position[0] < pass_word(0, P_MARK_BEAT) && cycle < limit) @(posedge clk);
    note($sformatf("lane 0 paused for %0d cycles", LONG_PAUSE));
    wait_cycles(LONG_PAUSE);
    reg_expect(ERROR, 32'd0, '1, "no DEADLOCK during a long stream pause");
    mat_stop[0] = mat_count[0];
    wait_status(DONE, 1'b0, 20000, seen);
    check_counters(0, cycles, columns);
    if (cycles < LONG_PAUSE) fail($sformatf("CYCLES %0d for a run paused for %0d cycles", cycles, LONG_PAUSE));
    finish_unload(0, seen, 4000);
    wait_idle(400, "after the long run");
    end_checks();
  endtask

  // Directed cases in turn
  task automatic test_directed();
    power_on();
    directed_read_order();
    directed_abort_write();
    directed_abort_held();
    directed_own_row();
    directed_cross_lane();
    directed_sum_register();
    directed_short_tail();
    directed_test_mode();
    directed_short_reset();
    directed_product_residual();
    directed_long_run();
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("%s: clk half period %0.3f ns", test, clk_half);
    case (test)
      "workload": test_workload();
      "backward": test_sequence("backward", 0, 0, 100, 40000);
      "mixed": test_sequence("mixed", 30, 30, 55, 60000);
      "short_rows": test_sequence("short_rows", 0, 0, 100, 60000);
      "long_rows": test_sequence("long_rows", 0, 0, 100, 30000);
      "bank_collision": test_sequence("bank_collision", 0, 0, 100, 20000);
      "fp_specials": test_sequence("fp_specials", 5, 5, 90, 10000);
      "deadlock_abort": test_deadlock_abort();
      "core_reset": test_core_reset();
      "ahb": test_ahb();
      "pass_boundary": test_pass_boundary();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
