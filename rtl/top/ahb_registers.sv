// AHB-Lite register block

module ahb_registers (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_rst_n,
  input  logic        crossing_rst_n,
  input  logic        core_reset,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,

  // Command crossing
  output logic        command_send,
  output logic [15:0] command_payload,
  input  logic        command_busy,

  // Status crossing
  input  logic        core_busy,
  input  logic        core_unloading,
  input  logic        snapshot_event,
  input  logic        snapshot_reported,
  input  logic        snapshot_finished,
  input  logic [31:0] snapshot_cycles,
  input  logic [31:0] snapshot_columns,
  input  logic [10:0] snapshot_rows,
  input  logic        unloaded_event,
  input  logic        deadlock_event,
  input  logic        stream_event
);

  // Name the register offsets as word indices
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONFIG = 4'd1;
  localparam logic [3:0] INDEX_ROWS = 4'd2;
  localparam logic [3:0] INDEX_COMMAND = 4'd3;
  localparam logic [3:0] INDEX_STATUS = 4'd4;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd6;
  localparam logic [3:0] INDEX_ERROR = 4'd7;
  localparam logic [3:0] INDEX_CYCLES = 4'd8;
  localparam logic [3:0] INDEX_COLUMNS = 4'd9;
  localparam logic [3:0] INDEX_ROWS_DONE = 4'd10;
  localparam logic [31:0] ID_VALUE = 32'h4E54_0001;

  logic        capture;
  logic        unused_trans;
  logic        access_ok;
  logic [3:0]  index;
  logic        read_only;

  logic        read_error;
  logic        read_wait;
  logic        read_bad;
  logic        read_wait_next;
  logic        write_wait;
  logic        write_wait_reset;
  logic        write_error;
  logic [3:0]  write_index;
  logic        write_bad;
  logic        decide;
  logic        refuse;
  logic        accept;
  logic        read_error_next;
  logic        write_wait_next;
  logic        write_wait_reset_next;
  logic        write_error_next;
  logic        error_second_next;

  logic [2:0]  config_bits;
  logic [10:0] rows;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        deadlock_bit;
  logic        stream_bit;
  logic [31:0] cycles;
  logic [31:0] columns;
  logic [10:0] rows_done;
  logic        pending_start;
  logic        pending_abort;
  logic        abort_in_crossing;
  logic        busy;
  logic        start_accepted;
  logic [31:0] read_value;
  logic [2:0]  irq_set;
  logic        irq_q;

  // Decode the address phase; SEQ is taken as NONSEQ, and BUSY as IDLE.
  // The pin, not the synchronized reset, stops capture, because the response
  // flops have no reset and hresetn is released synchronously to hclk.
  assign capture = ahb_sel & ahb_trans[1] & ahb_ready & hresetn;
  assign index = ahb_addr[5:2];
  assign unused_trans = ahb_trans[0];
  assign access_ok = (ahb_size == 3'd2)
                   & (ahb_addr[1:0] == 2'b00)
                   & (ahb_addr[7:2] <= 6'(INDEX_ROWS_DONE));
  assign read_only = (index == INDEX_ID)
                   | (index == INDEX_STATUS)
                   | (index == INDEX_ERROR)
                   | (index == INDEX_CYCLES)
                   | (index == INDEX_COLUMNS)
                   | (index == INDEX_ROWS_DONE);

  // Every transfer waits one cycle, a write for its data; a write caught while the
  // synchronized reset is still releasing waits one cycle more
  assign decide = (write_wait & host_rst_n) | write_wait_reset;
  // Leave out an ABORT already in the crossing, whose handshake can outlast the
  // run that it races; the core's busy covers the command that it ends
  assign busy = pending_start | pending_abort | (command_busy & ~abort_in_crossing) | core_busy;
  assign refuse = write_bad
                | (((write_index == INDEX_CONFIG) | (write_index == INDEX_ROWS)) & busy)
                | ((write_index == INDEX_COMMAND) & core_reset)
                | ((write_index == INDEX_COMMAND) & ahb_wdata[0] & busy)
                | ((write_index == INDEX_COMMAND) & ahb_wdata[0] & ahb_wdata[1])
                | ((write_index == INDEX_ROWS) & ((ahb_wdata == 32'd0) | (ahb_wdata > 32'(trsv_pkg::ROW_COUNT))));
  assign accept = decide & ~refuse;

  // Response sequence, kept free of reset so that it runs from the first
  // edge after hresetn rises; it clears itself within three edges
  assign read_wait_next = capture & ~ahb_write;
  assign read_error_next = read_wait & read_bad;
  assign write_wait_next = capture & ahb_write;
  assign write_wait_reset_next = write_wait & ~host_rst_n;
  assign write_error_next = decide & refuse;
  assign error_second_next = read_error | write_error;

  always_ff @(posedge hclk) begin
    read_wait <= read_wait_next;
    read_error <= read_error_next;
    write_wait <= write_wait_next;
    write_wait_reset <= write_wait_reset_next;
    write_error <= write_error_next;
    ahb_readyout <= ~(read_wait_next | read_error_next | write_wait_next | write_wait_reset_next | write_error_next);
    ahb_resp <= read_error_next | write_error_next | error_second_next;
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      write_index <= index;
      read_bad <= ~access_ok;
      write_bad <= ~access_ok | read_only;
    end
  end

  // Register the read data at the end of the address phase
  always_comb begin
    case (index)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_CONFIG:     read_value = {29'd0, config_bits};
      INDEX_ROWS:       read_value = {21'd0, rows};
      INDEX_STATUS:     read_value = {29'd0, core_reset, core_unloading, busy};
      INDEX_IRQ_STATUS: read_value = {29'd0, irq_status};
      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      INDEX_ERROR:      read_value = {30'd0, stream_bit, deadlock_bit};
      INDEX_CYCLES:     read_value = cycles;
      INDEX_COLUMNS:    read_value = columns;
      INDEX_ROWS_DONE:  read_value = {21'd0, rows_done};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (capture && !ahb_write && access_ok) begin
      ahb_rdata <= read_value;
    end
  end

  // Write the configuration
  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      config_bits <= '0;
      rows <= 11'(trsv_pkg::ROW_COUNT);
      irq_enable <= '0;
    end else if (accept) begin
      if (write_index == INDEX_CONFIG) begin
        config_bits <= ahb_wdata[2:0];
      end
      if (write_index == INDEX_ROWS) begin
        rows <= ahb_wdata[10:0];
      end
      if (write_index == INDEX_IRQ_ENABLE) begin
        irq_enable <= ahb_wdata[2:0];
      end
    end
  end

  // Hold commands until the crossing is free
  assign start_accepted = accept & (write_index == INDEX_COMMAND) & ahb_wdata[0];
  assign command_send = (pending_start | pending_abort) & ~command_busy;
  assign command_payload = {pending_start, pending_abort, config_bits, rows};

  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      abort_in_crossing <= 1'b0;
    end else if (command_send) begin
      abort_in_crossing <= pending_abort;
    end
  end

  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      pending_start <= 1'b0;
      pending_abort <= 1'b0;
    end else if (command_send) begin
      pending_start <= 1'b0;
      pending_abort <= 1'b0;
    end else if (accept && write_index == INDEX_COMMAND) begin
      // Drop an ABORT that finds no command to end
      pending_start <= ahb_wdata[0];
      pending_abort <= ahb_wdata[1] & busy;
    end
  end

  // Set error bits by event, clear them with the next START
  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      deadlock_bit <= 1'b0;
      stream_bit <= 1'b0;
    end else begin
      if (deadlock_event) begin
        deadlock_bit <= 1'b1;
      end else if (start_accepted) begin
        deadlock_bit <= 1'b0;
      end
      if (stream_event) begin
        stream_bit <= 1'b1;
      end else if (start_accepted) begin
        stream_bit <= 1'b0;
      end
    end
  end

  // Take the run figures when their event arrives, also for a command started
  // before hresetn; an aborted command leaves the counters of the last finished run
  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      cycles <= '0;
      columns <= '0;
      rows_done <= '0;
    end else if (snapshot_event) begin
      rows_done <= snapshot_rows;
      if (snapshot_finished) begin
        cycles <= snapshot_cycles;
        columns <= snapshot_columns;
      end
    end
  end

  // Raise interrupts; a set in the same cycle as a clear wins
  assign irq_set = {deadlock_event | stream_event, unloaded_event, snapshot_event & snapshot_reported & snapshot_finished};

  always_ff @(posedge hclk) begin
    if (!host_rst_n) begin
      irq_status <= '0;
      irq_q <= 1'b0;
    end else begin
      if (accept && write_index == INDEX_IRQ_STATUS) begin
        irq_status <= (irq_status & ~ahb_wdata[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_q & host_rst_n;

endmodule
