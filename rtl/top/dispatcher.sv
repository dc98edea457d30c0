// Dispatcher and pass control

module dispatcher (
  input  logic            clk,
  input  logic            rst_n,

  // Commands from the register block
  input  logic            command_valid,
  input  logic [15:0]     command,

  // Lane control and status
  output logic            ctl_start,
  output logic            ctl_abort,
  output logic            ctl_dir,
  output logic [10:0]     ctl_rows,
  input  logic [3:0]      sts_idle,
  input  logic [3:0]      sts_done,
  input  logic [3:0]      sts_stalled,
  input  logic [3:0]      sts_error,
  input  logic [3:0]      sts_issue,

  // Crossbar
  output logic            lane_enable,
  input  logic [3:0]      head_valid,
  input  logic [3:0][9:0] head_row,
  input  logic [3:0]      head_hold,
  output logic [3:0]      head_release,
  input  logic [3:0]      head_new,
  input  logic [3:0]      written_valid,
  input  logic [3:0][7:0] written_word,
  input  logic            write_pending,
  input  logic            crossbar_idle,

  // Load and unload
  output logic            load_start,
  output logic            load_abort,
  input  logic            loading,
  input  logic            discarding,
  input  logic            load_done,
  output logic            unload_start,
  output logic [10:0]     unload_rows,
  input  logic            unload_active,
  input  logic            unload_last_sent,

  // Status for the register block
  output logic            busy,
  output logic            command_start,
  output logic            run_end,
  output logic            run_finished,
  output logic [31:0]     run_cycles,
  output logic [31:0]     run_columns,
  output logic [10:0]     run_rows,
  output logic            unloaded,
  output logic            deadlock,
  output logic            stream_error,

  // Ready bits, for the top latency assertion
  output logic [1023:0]   row_ready
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_LOAD,
    STATE_RUN,
    STATE_CLOSE,
    STATE_DRAIN
  } state_t;

  // Deadlock after this many cycles with every lane waiting on a parked read
  localparam int DEADLOCK_CYCLES = 1024;
  // Cycles for a start or an abort to reach the lanes and come back in their status
  localparam int DRAIN_CYCLES = 8;
  localparam int SETTLE_CYCLES = 5;

  state_t      state;
  logic        command_start_bit;
  logic        command_abort_bit;
  logic        unload_chosen;
  logic        load_chosen;
  logic [3:0]  head_parked;
  logic [3:0]  new_row;
  logic        enter_run;
  logic        finish_run;
  logic        abort_now;
  logic        start_now;
  logic        quiet;
  logic        lanes_idle;
  logic        close_now;
  logic [10:0] rows_written;
  logic [10:0] deadlock_count;
  logic        deadlock_seen;
  logic        stream_seen;
  logic [2:0]  drain_count;
  logic [2:0]  settle_count;
  logic        settled;
  logic [3:0]  lane_waiting;
  logic        all_waiting;
  logic        all_waiting_q;
  logic [2:0]  new_rows;
  logic [2:0]  issued_q;
  logic [2:0]  issued;

  // Unpack the command: START, ABORT, UNLOAD, LOAD, DIR, N
  assign command_start_bit = command[15];
  assign command_abort_bit = command[14];
  assign start_now = command_valid & command_start_bit & (state == STATE_IDLE);
  // Quiet covers the whole write path: a write taken by the crossbar reaches
  // its bank and sets its ready bit before a later run can clear the scoreboard.
  // It is registered, which is safe because nothing wakes once all is quiet
  // outside run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
      lanes_idle <= 1'b0;
    end else begin
      quiet <= (&sts_idle) & crossbar_idle & ~loading & ~discarding;
      lanes_idle <= &sts_idle;
    end
  end

  // Abort ends the load or run of the command just taken as well
  assign abort_now = command_valid & command_abort_bit
                   & ((state == STATE_WAIT) | (state == STATE_LOAD) | (state == STATE_RUN) | start_now);

  assign enter_run = ~abort_now
                   & (((state == STATE_WAIT) & quiet & ~unload_active & ~load_chosen)
                    | ((state == STATE_LOAD) & load_done));
  assign finish_run = (state == STATE_RUN) & ~abort_now & (rows_written == ctl_rows);

  // An abort before the run cannot drop matrix beats that the lanes never
  // opened for. Wait until every lane has taken its last stream's tlast, then
  // open a pass and abort it at once, so that each lane discards this
  // command's stream through its tlast.
  assign close_now = (state == STATE_CLOSE) & lanes_idle;

  // Step through the command phases; a START is only sent while the core is not busy
  always_ff @(posedge clk) begin
    if (rst_n && command_valid && command_start_bit) begin
      assert (state == STATE_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drain_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_now) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (quiet && !unload_active && load_chosen && !abort_now) begin
            state <= STATE_LOAD;
          end else if (enter_run) begin
            state <= STATE_RUN;
          end
        end
        STATE_LOAD: begin
          if (enter_run) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (finish_run) begin
            state <= STATE_IDLE;
          end
        end
        STATE_DRAIN: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 3'd1;
          end else if (quiet) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
      if ((abort_now && state == STATE_RUN) || close_now) begin
        state <= STATE_DRAIN;
        drain_count <= 3'(DRAIN_CYCLES - 1);
      end else if (abort_now) begin
        state <= STATE_CLOSE;
      end
    end
  end

  // Hold the configuration for the whole pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_dir <= 1'b0;
      ctl_rows <= 11'(trsv_pkg::ROW_COUNT);
      load_chosen <= 1'b0;
      unload_chosen <= 1'b0;
    end else if (start_now) begin
      ctl_rows <= command[10:0];
      ctl_dir <= command[11];
      load_chosen <= command[12];
      unload_chosen <= command[13];
    end
  end

  assign unload_rows = ctl_rows;
  assign busy = state != STATE_IDLE;
  assign command_start = start_now;

  // Pulse the lanes, the loader and the unloader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      ctl_abort <= 1'b0;
      load_start <= 1'b0;
      load_abort <= 1'b0;
      unload_start <= 1'b0;
      lane_enable <= 1'b0;
    end else begin
      ctl_start <= enter_run | close_now;
      // The discard pass is the only start that finds the state in drain
      ctl_abort <= (abort_now & (state == STATE_RUN)) | (ctl_start & (state == STATE_DRAIN));
      load_start <= (state == STATE_WAIT) & quiet & ~unload_active & load_chosen & ~abort_now;
      // Drop the right-hand side through tlast unless the load has taken it
      load_abort <= abort_now & (((state == STATE_LOAD) & ~load_done)
                               | ((state == STATE_WAIT) & load_chosen)
                               | (start_now & command[12]));
      unload_start <= finish_run & unload_chosen;
      lane_enable <= enter_run | ((state == STATE_RUN) & ~finish_run & ~abort_now);
    end
  end

  // Track ready rows
  scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (enter_run),
    .rows          (ctl_rows),
    .lane_enable   (lane_enable),
    .written_valid (written_valid),
    .written_word  (written_word),
    .new_row       (new_row),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_hold     (head_hold),
    .head_new      (head_new),
    .head_release  (head_release),
    .head_parked   (head_parked),
    .ready         (row_ready)
  );

  // Add up rows written and columns issued
  always_comb begin
    new_rows = '0;
    issued = '0;
    for (int i = 0; i < 4; i++) begin
      new_rows = new_rows + 3'(new_row[i]);
      issued = issued + 3'(sts_issue[i]);
    end
  end

  // Register the issue count before the column count, because the lane
  // status bits cross the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
    end else begin
      issued_q <= issued;
    end
  end

  // Count the rows written in the run
  always_ff @(posedge clk) begin
    if (!rst_n || enter_run) begin
      rows_written <= '0;
    end else if (state == STATE_RUN) begin
      rows_written <= rows_written + 11'(new_rows);
    end
  end

  // Count cycles in two halves, with the carry into the upper half taken from
  // a flag set one cycle ahead. The first cycle of the run, with ctl_start,
  // is not counted, because the row count trails the last ready bit by one
  // edge.
  logic        cycle_step;
  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        cycle_low_full;
  logic        cycles_saturated;

  assign cycle_step = (state == STATE_RUN) & ~ctl_start;

  always_ff @(posedge clk) begin
    if (!rst_n || enter_run) begin
      cycle_low <= '0;
      cycle_high <= '0;
      cycle_low_full <= 1'b0;
      cycles_saturated <= 1'b0;
    end else if (cycle_step) begin
      cycle_low <= cycle_low + 16'd1;
      cycle_low_full <= cycle_low == 16'hFFFE;
      if (cycle_low_full) begin
        cycle_high <= cycle_high + 16'd1;
        cycles_saturated <= cycles_saturated | (cycle_high == 16'hFFFF);
      end
    end
  end

  // Count columns in two halves as well. The carry into the upper half lands
  // one cycle late, which the run's end never sees, because a row's last
  // column issues long before its ready bit.
  logic [15:0] column_low;
  logic [15:0] column_high;
  logic        column_carry;
  logic        columns_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n || enter_run) begin
      column_low <= '0;
      column_high <= '0;
      column_carry <= 1'b0;
      columns_saturated <= 1'b0;
    end else if (state == STATE_RUN) begin
      {column_carry, column_low} <= {1'b0, column_low} + 17'(issued_q);
      if (column_carry) begin
        column_high <= column_high + 16'd1;
        columns_saturated <= columns_saturated | (column_high == 16'hFFFF);
      end
    end
  end

  // Check that the last carry has landed when the run ends
  always_ff @(posedge clk) begin
    if (rst_n && finish_run) begin
      assert (!column_carry);
    end
  end

  // Signal the end of run, also for a command aborted before its run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_end <= 1'b0;
      run_finished <= 1'b0;
    end else begin
      run_end <= finish_run | abort_now;
      run_finished <= finish_run;
    end
  end

  // Snapshot the run figures; a command aborted before its run wrote no row
  always_ff @(posedge clk) begin
    if (finish_run) begin
      run_cycles <= {cycle_high, cycle_low} | {32{cycles_saturated}};
      run_columns <= {column_high, column_low} | {32{columns_saturated}};
    end
    if (finish_run || abort_now) begin
      run_rows <= (state == STATE_RUN) ? rows_written : '0;
    end
  end

  // Ignore lane status until ctl_start has gone round, as it still belongs to the previous pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (enter_run) begin
      settle_count <= 3'(SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign settled = settle_count == '0;

  // Detect deadlock: every lane stalled on a parked head read or done, no write moving
  assign lane_waiting = sts_stalled & head_parked;
  assign all_waiting = (&(lane_waiting | sts_done)) & (|lane_waiting) & ~write_pending;

  // Register the condition before the count, because the lane status crosses the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_waiting_q <= 1'b0;
    end else begin
      all_waiting_q <= all_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deadlock_count <= '0;
      deadlock_seen <= 1'b0;
      stream_seen <= 1'b0;
      deadlock <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      deadlock <= 1'b0;
      stream_error <= 1'b0;
      if ((state == STATE_RUN) && settled && all_waiting_q && !deadlock_seen) begin
        deadlock_count <= deadlock_count + 11'd1;
        if (deadlock_count == 11'(DEADLOCK_CYCLES - 1)) begin
          deadlock <= 1'b1;
          deadlock_seen <= 1'b1;
        end
      end else begin
        deadlock_count <= '0;
      end
      if ((state == STATE_RUN) && settled && (|sts_error) && !stream_seen) begin
        stream_error <= 1'b1;
        stream_seen <= 1'b1;
      end
      if (start_now) begin
        deadlock_seen <= 1'b0;
        stream_seen <= 1'b0;
      end
    end
  end

  // Signal the end of unload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unloaded <= 1'b0;
    end else begin
      unloaded <= unload_last_sent;
    end
  end

endmodule
