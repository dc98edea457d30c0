// Lane smoke testbench

module lane_tb;

  localparam int MAX_PASSES = 4;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_STORES = 4096;
  localparam int MAX_EXPECTS = 1024;
  localparam int PASS_TIMEOUT = 200000;
  localparam int WRITE_TO_READY = 4;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clock and reset

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Lane

  logic [255:0] mat_tdata;
  logic         mat_tvalid;
  logic         mat_tlast;
  logic         mat_tready;
  logic         xb_rd_req_valid;
  logic         xb_rd_req_ready;
  logic [9:0]   xb_rd_req_row;
  logic         xb_rd_req_hold;
  logic         xb_rd_rsp_valid;
  logic [191:0] xb_rd_rsp_data;
  logic         xb_wr_valid;
  logic         xb_wr_ready;
  logic [9:0]   xb_wr_row;
  logic [191:0] xb_wr_data;
  logic         ctl_start;
  logic         ctl_abort;
  logic         ctl_dir;
  logic [10:0]  ctl_rows;
  logic         sts_idle;
  logic         sts_done;
  logic         sts_stalled;
  logic         sts_error;
  logic         sts_issue;
  logic [7:0]   scan_out;

  trsv_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .mat_tdata       (mat_tdata),
    .mat_tvalid      (mat_tvalid),
    .mat_tlast       (mat_tlast),
    .mat_tready      (mat_tready),
    .xb_rd_req_valid (xb_rd_req_valid),
    .xb_rd_req_ready (xb_rd_req_ready),
    .xb_rd_req_row   (xb_rd_req_row),
    .xb_rd_req_hold  (xb_rd_req_hold),
    .xb_rd_rsp_valid (xb_rd_rsp_valid),
    .xb_rd_rsp_data  (xb_rd_rsp_data),
    .xb_wr_valid     (xb_wr_valid),
    .xb_wr_ready     (xb_wr_ready),
    .xb_wr_row       (xb_wr_row),
    .xb_wr_data      (xb_wr_data),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_dir         (ctl_dir),
    .ctl_rows        (ctl_rows),
    .sts_idle        (sts_idle),
    .sts_done        (sts_done),
    .sts_stalled     (sts_stalled),
    .sts_error       (sts_error),
    .sts_issue       (sts_issue)
  );

  // Case contents

  int           pass_count;
  int           pass_rows [MAX_PASSES];
  int           pass_dir [MAX_PASSES];
  int           pass_error [MAX_PASSES];
  int           pass_abort [MAX_PASSES];
  int           beat_first [MAX_PASSES];
  int           beat_total [MAX_PASSES];
  int           store_first [MAX_PASSES];
  int           store_total [MAX_PASSES];
  int           expect_first [MAX_PASSES];
  int           expect_total [MAX_PASSES];
  logic [255:0] beat_data [MAX_BEATS];
  logic         beat_last [MAX_BEATS];
  int           store_row [MAX_STORES];
  int           store_delay [MAX_STORES];
  logic [191:0] store_word [MAX_STORES];
  int           expect_row [MAX_EXPECTS];
  logic [191:0] expect_word [MAX_EXPECTS];
  int           beats;
  int           stores;
  int           expects;

  string case_file;

  // Read the case file
  task automatic load_case();
    int           file;
    int           fields;
    string        line;
    string        word;
    int           first;
    int           second;
    int           third;
    logic [255:0] value;

    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("lane_tb: cannot open %s", case_file);
      $fatal(1);
    end
    pass_count = 0;
    beats = 0;
    stores = 0;
    expects = 0;
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word.substr(0, 0) == "#") begin
        continue;
      end
      if (word == "pass") begin
        fields = $sscanf(line, "pass %d %d %d", first, second, third);
        pass_rows[pass_count] = first;
        pass_dir[pass_count] = second;
        pass_error[pass_count] = third;
        pass_abort[pass_count] = -1;
        beat_first[pass_count] = beats;
        beat_total[pass_count] = 0;
        store_first[pass_count] = stores;
        store_total[pass_count] = 0;
        expect_first[pass_count] = expects;
        expect_total[pass_count] = 0;
      end else if (word == "store") begin
        fields = $sscanf(line, "store %d %d %h", first, second, value);
        store_row[stores] = first;
        store_delay[stores] = second;
        store_word[stores] = value[191:0];
        stores++;
        store_total[pass_count]++;
      end else if (word == "beat") begin
        fields = $sscanf(line, "beat %d %h", first, value);
        beat_last[beats] = first[0];
        beat_data[beats] = value;
        beats++;
        beat_total[pass_count]++;
      end else if (word == "abort") begin
        fields = $sscanf(line, "abort %d", first);
        pass_abort[pass_count] = first;
      end else if (word == "expect") begin
        fields = $sscanf(line, "expect %d %h", first, value);
        expect_row[expects] = first;
        expect_word[expects] = value[191:0];
        expects++;
        expect_total[pass_count]++;
      end else if (word == "end") begin
        pass_count++;
      end
    end
    $fclose(file);
  endtask

  // Pass in progress, set by the main process; the others follow its generation

  int   generation = 0;
  int   pass_index = 0;
  int   stream_abort_at = -1;
  logic drop_requests = 1'b0;
  int   random_mode = 0;
  int   main_errors = 0;

  // Reproducible random numbers for every simulator, one generator per process
  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic chance(inout logic [31:0] state, input int percent);
    return (step_random(state) % 100) < 32'(percent);
  endfunction

  int seed = 1;

  // Cycle count

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Store with ready bits, and the write channel, compared in order with the expected words

  logic [191:0] memory [1024];
  longint       ready_at [1024];
  int           store_generation = 0;
  int           expect_next = 0;
  int           writes_seen = 0;
  int           pass_writes = 0;
  int           write_errors = 0;
  logic [31:0]  write_random = 32'h0;
  logic         write_blocked = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      xb_wr_ready <= 1'b0;
      write_random <= 32'h2545F491 ^ 32'(seed);
      if (store_generation == 0) begin
        for (int row = 0; row < 1024; row++) begin
          memory[row] <= '0;
          ready_at[row] <= NEVER;
        end
      end
    end else if (store_generation != generation) begin
      for (int row = 0; row < 1024; row++) begin
        ready_at[row] <= NEVER;
      end
      for (int entry = store_first[pass_index]; entry < store_first[pass_index] + store_total[pass_index]; entry++) begin
        memory[store_row[entry]] <= store_word[entry];
        ready_at[store_row[entry]] <= store_delay[entry] < 0 ? NEVER : cycle + longint'(store_delay[entry]);
      end
      expect_next <= 0;
      pass_writes <= 0;
      store_generation <= generation;
    end else begin
      logic [31:0] state;
      logic        checked;

      state = write_random;
      checked = pass_error[pass_index] == 0;
      if (xb_wr_valid && xb_wr_ready) begin
        writes_seen <= writes_seen + 1;
        pass_writes <= pass_writes + 1;
        if (checked) begin
          if (expect_next >= expect_total[pass_index]) begin
            $display("lane_tb: unexpected write of row %0d", xb_wr_row);
            write_errors <= write_errors + 1;
          end else if (int'(xb_wr_row) != expect_row[expect_first[pass_index] + expect_next]
                       || xb_wr_data !== expect_word[expect_first[pass_index] + expect_next]) begin
            $display("lane_tb: write %0d is row %0d %h, expected row %0d %h", expect_next, xb_wr_row, xb_wr_data,
                     expect_row[expect_first[pass_index] + expect_next],
                     expect_word[expect_first[pass_index] + expect_next]);
            write_errors <= write_errors + 1;
          end
          expect_next <= expect_next + 1;
        end
        memory[xb_wr_row] <= xb_wr_data;
        ready_at[xb_wr_row] <= cycle + longint'(WRITE_TO_READY);
      end
      // Random timing holds the write channel closed in bursts
      if (random_mode != 0 && chance(state, 3)) begin
        write_blocked <= !write_blocked;
      end
      xb_wr_ready <= random_mode != 0 ? !write_blocked && chance(state, 80) : 1'b1;
      write_random <= state;
    end
  end

  // Read channel: hold reads are parked in order until their row is ready

  int           request_row_q [$];
  logic         request_hold_q [$];
  longint       response_time_q [$];
  logic [191:0] response_data_q [$];
  longint       last_response = 0;
  logic [31:0]  read_random = 32'h0;

  always @(posedge clk) begin
    if (!rst_n) begin
      xb_rd_req_ready <= 1'b0;
      xb_rd_rsp_valid <= 1'b0;
      xb_rd_rsp_data <= '0;
      read_random <= 32'h9E3779B9 ^ 32'(seed);
    end else begin
      logic [31:0] state;
      logic [31:0] jitter;
      longint      due;

      state = read_random;
      if (xb_rd_req_valid && xb_rd_req_ready && !drop_requests) begin
        request_row_q.push_back(int'(xb_rd_req_row));
        request_hold_q.push_back(xb_rd_req_hold);
      end
      if (drop_requests) begin
        request_row_q.delete();
        request_hold_q.delete();
      end

      if (request_row_q.size() != 0) begin
        if (!request_hold_q[0] || ready_at[request_row_q[0]] <= cycle) begin
          jitter = random_mode != 0 ? step_random(state) % 32'd8 : 32'd2;
          due = cycle + longint'(jitter) + 3;
          if (due <= last_response) begin
            due = last_response + 1;
          end
          last_response <= due;
          response_time_q.push_back(due);
          response_data_q.push_back(memory[request_row_q[0]]);
          void'(request_row_q.pop_front());
          void'(request_hold_q.pop_front());
        end
      end

      if (response_time_q.size() != 0 && response_time_q[0] <= cycle) begin
        xb_rd_rsp_valid <= 1'b1;
        xb_rd_rsp_data <= response_data_q[0];
        void'(response_time_q.pop_front());
        void'(response_data_q.pop_front());
      end else begin
        xb_rd_rsp_valid <= 1'b0;
        xb_rd_rsp_data <= {6{32'hDEADBEEF}};
      end

      xb_rd_req_ready <= random_mode != 0 ? chance(state, 75) : 1'b1;
      read_random <= state;
    end
  end

  // Matrix stream, with an abort pulse once a given number of rows is written

  int          stream_generation = 0;
  int          beat_index = 0;
  int          beat_end = 0;
  int          beats_taken = 0;
  logic        stream_closed = 1'b1;
  logic        abort_sent = 1'b1;
  int          abort_beats = 0;
  logic        abort_closed = 1'b0;
  int          stream_errors = 0;
  logic [31:0] stream_random = 32'h0;

  always @(posedge clk) begin
    if (!rst_n) begin
      mat_tvalid <= 1'b0;
      mat_tlast <= 1'b0;
      mat_tdata <= '0;
      ctl_abort <= 1'b0;
      stream_random <= 32'h85EBCA6B ^ 32'(seed);
    end else if (stream_generation != generation) begin
      beat_index <= beat_first[pass_index];
      beat_end <= beat_first[pass_index] + beat_total[pass_index];
      beats_taken <= 0;
      abort_sent <= 1'b0;
      stream_closed <= 1'b0;
      stream_generation <= generation;
    end else begin
      logic [31:0] state;
      int          next_index;

      state = stream_random;
      if (mat_tready && stream_closed) begin
        $display("lane_tb: mat_tready high outside a pass at cycle %0d", cycle);
        stream_errors <= stream_errors + 1;
      end

      next_index = beat_index;
      if (mat_tvalid && mat_tready) begin
        next_index++;
        beats_taken <= beats_taken + 1;
        if (mat_tlast) begin
          stream_closed <= 1'b1;
        end
      end
      beat_index <= next_index;

      ctl_abort <= 1'b0;
      if (!abort_sent && stream_abort_at >= 0 && pass_writes >= stream_abort_at) begin
        ctl_abort <= 1'b1;
        abort_sent <= 1'b1;
        abort_beats <= beats_taken;
        abort_closed <= stream_closed;
      end

      if (next_index >= beat_end) begin
        mat_tvalid <= 1'b0;
        mat_tlast <= 1'b0;
      end else if (!(mat_tvalid && !mat_tready)) begin
        mat_tvalid <= random_mode != 0 ? chance(state, 80) : 1'b1;
        mat_tdata <= beat_data[next_index];
        mat_tlast <= beat_last[next_index];
      end
      stream_random <= state;
    end
  end

  // Lane latency as the lane's own check sees it, and issued columns, for the log

  longint tail_start_q [$];
  longint latency_worst = 0;
  longint columns_issued = 0;
  int     watch_generation = 0;
  logic   write_valid_last = 1'b0;
  logic   write_accepted_last = 1'b0;

  always @(posedge clk) begin
    if (watch_generation != generation) begin
      latency_worst <= 0;
      watch_generation <= generation;
    end
    if (!rst_n || ctl_start || ctl_abort) begin
      tail_start_q.delete();
    end else begin
      if (dut.tail_entry) begin
        tail_start_q.push_back(cycle);
      end
      if (xb_wr_valid && (!write_valid_last || write_accepted_last) && tail_start_q.size() != 0) begin
        if (cycle - tail_start_q[0] > latency_worst) begin
          latency_worst <= cycle - tail_start_q[0];
        end
        void'(tail_start_q.pop_front());
      end
    end
    write_valid_last <= xb_wr_valid;
    write_accepted_last <= xb_wr_valid & xb_wr_ready;
    if (sts_issue) begin
      columns_issued <= columns_issued + 1;
    end
  end

  // sts_stalled only while the lane waits for a read

  int   stalled_cycles = 0;
  int   stalled_alone = 0;
  int   stalled_errors = 0;
  logic read_pending;

  assign read_pending = request_row_q.size() != 0 || response_time_q.size() != 0 || xb_rd_req_valid || xb_rd_rsp_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      if (sts_stalled) begin
        stalled_cycles <= stalled_cycles + 1;
      end
      if (sts_stalled && !read_pending) begin
        stalled_alone <= stalled_alone + 1;
        if (stalled_alone == 3) begin
          $display("lane_tb: sts_stalled with no read pending at cycle %0d", cycle);
          stalled_errors <= stalled_errors + 1;
        end
      end else begin
        stalled_alone <= 0;
      end
    end
  end

  // Corners reached inside the lane, for the log

  int swaps = 0;
  int ring_full = 0;
  int half_full = 0;
  int buffer_full = 0;
  int spare_used = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      swaps <= swaps + int'(dut.u_ingress.swap);
      ring_full <= ring_full + int'(!dut.u_diag_ring.can_push);
      half_full <= half_full + int'(dut.u_ingress.off_beat && !dut.u_ingress.off_go);
      buffer_full <= buffer_full + int'(dut.u_fetch.reserved == 4'd8);
      spare_used <= spare_used + int'(dut.u_writeback.spare_load);
    end
  end

  // Waits with a time-out

  task automatic wait_for_done(output logic reached);
    longint limit;
    limit = cycle + longint'(PASS_TIMEOUT);
    reached = 1'b0;
    while (cycle < limit) begin
      @(posedge clk);
      if (sts_done) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_for_idle(output logic reached);
    longint limit;
    limit = cycle + longint'(PASS_TIMEOUT);
    reached = 1'b0;
    while (cycle < limit) begin
      @(posedge clk);
      if (sts_idle && beat_index >= beat_end && response_time_q.size() == 0 && !xb_wr_valid) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_for_stream(output logic reached);
    longint limit;
    limit = cycle + longint'(PASS_TIMEOUT);
    reached = 1'b0;
    while (cycle < limit) begin
      @(posedge clk);
      if (beat_index >= beat_end && (stream_abort_at < 0 || abort_sent)) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  // One pass of the case
  task automatic run_pass(int index);
    logic   reached;
    longint start_cycle;
    longint columns_before;
    int     writes_before;
    int     stalled_before;
    int     corners_before [5];

    $display("lane_tb: pass %0d: N %0d, dir %0d, %0d beats, %0d expected writes%s%s", index, pass_rows[index],
             pass_dir[index], beat_total[index], expect_total[index],
             pass_abort[index] >= 0 ? ", abort" : "", pass_error[index] != 0 ? ", stream error" : "");

    pass_index <= index;
    stream_abort_at <= pass_abort[index];
    generation <= generation + 1;
    repeat (2) @(posedge clk);
    columns_before = columns_issued;
    writes_before = writes_seen;
    stalled_before = stalled_cycles;
    corners_before = '{swaps, ring_full, half_full, buffer_full, spare_used};
    start_cycle = cycle;
    ctl_start <= 1'b1;
    ctl_dir <= pass_dir[index][0];
    ctl_rows <= pass_rows[index][10:0];
    @(posedge clk);
    ctl_start <= 1'b0;

    // Status follows ctl_start two cycles later, through the lane's port register
    repeat (2) @(posedge clk);
    if (sts_done || sts_error) begin
      $display("lane_tb: sts_done or sts_error not cleared by ctl_start");
      main_errors++;
    end

    if (pass_error[index] != 0) begin
      // A bad beat must raise sts_error, and the pass is then aborted
      repeat (300) @(posedge clk);
      if (!sts_error) begin
        $display("lane_tb: sts_error not raised by the bad beat");
        main_errors++;
      end
      stream_abort_at <= pass_writes;
      wait_for_stream(reached);
      drop_requests <= 1'b1;
      wait_for_idle(reached);
      drop_requests <= 1'b0;
      if (!reached) begin
        $display("lane_tb: lane not idle after the abort");
        main_errors++;
      end
      if (sts_error) begin
        $display("lane_tb: sts_error not cleared by the abort");
        main_errors++;
      end
      $display("lane_tb: pass %0d raised sts_error and was aborted", index);
    end else if (pass_abort[index] >= 0) begin
      wait_for_stream(reached);
      drop_requests <= 1'b1;
      wait_for_idle(reached);
      drop_requests <= 1'b0;
      if (!reached) begin
        $display("lane_tb: lane not idle after the abort");
        main_errors++;
      end
      if (sts_done) begin
        $display("lane_tb: sts_done after an abort");
        main_errors++;
      end
      $display("lane_tb: pass %0d aborted after %0d writes with %0d of %0d beats taken%s, %0d writes checked",
               index, pass_abort[index], abort_beats, beat_total[index], abort_closed ? "" : ", rest discarded",
               writes_seen - writes_before);
    end else begin
      wait_for_done(reached);
      if (!reached) begin
        $display("lane_tb: pass %0d timed out: %0d of %0d writes, idle %0d, stalled %0d", index, expect_next,
                 expect_total[index], sts_idle, sts_stalled);
        main_errors++;
      end else if (expect_next != expect_total[index]) begin
        $display("lane_tb: sts_done with %0d of %0d writes", expect_next, expect_total[index]);
        main_errors++;
      end
      if (sts_error) begin
        $display("lane_tb: sts_error raised on a good stream");
        main_errors++;
      end
      wait_for_idle(reached);
      if (!reached) begin
        $display("lane_tb: lane not idle after sts_done");
        main_errors++;
      end
      $display("lane_tb: pass %0d done in %0d cycles, %0d writes checked, %0d columns, %0d cycles stalled, worst lane latency %0d",
               index, cycle - start_cycle, expect_next, columns_issued - columns_before, stalled_cycles - stalled_before,
               latency_worst);
    end
    $display("lane_tb: pass %0d reached %0d half swaps, %0d cycles ring full, %0d cycles waiting for a half, %0d cycles with 8 reads, %0d spare writes",
             index, swaps - corners_before[0], ring_full - corners_before[1], half_full - corners_before[2],
             buffer_full - corners_before[3], spare_used - corners_before[4]);
  endtask

  initial begin
    int errors;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("lane_tb: give +case=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("random=%d", random_mode)) begin
      random_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ctl_start = 1'b0;
    ctl_dir = 1'b0;
    ctl_rows = 11'd1024;

    load_case();
    $display("lane_tb: %s, %0d passes, %s timing, seed %0d", case_file, pass_count,
             random_mode != 0 ? "random" : "steady", seed);

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (!sts_idle) begin
      $display("lane_tb: lane not idle after reset");
      main_errors++;
    end

    for (int index = 0; index < pass_count; index++) begin
      run_pass(index);
    end
    repeat (10) @(posedge clk);

    errors = main_errors + write_errors + stream_errors + stalled_errors;
    if (errors == 0) begin
      $display("lane_tb: PASS %s", case_file);
    end else begin
      $display("lane_tb: FAIL %s, %0d errors", case_file, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
