// Lane matrix stream ingress

module lane_ingress
  import trsv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Matrix stream
  input  logic [255:0]        mat_tdata,
  input  logic                mat_tvalid,
  input  logic                mat_tlast,
  output logic                mat_tready,

  // Pass control
  input  logic                pass_start,
  input  logic                pass_abort,
  input  logic                pass_dir,
  input  logic [10:0]         pass_rows,

  // Halves
  input  logic                read_half_consumed,
  output logic                write_half,
  output logic [1:0][8:0]     entry_count,

  // Value buffer write
  output logic                value_write,
  output logic [7:0]          value_write_addr,
  output logic [WORD_BITS-1:0] value_write_data,

  // Index buffer write
  output logic                index_write,
  output logic [7:0]          index_write_addr,
  output logic [27:0]         index_write_data,

  // Diagonal ring push
  input  logic                ring_can_push,
  output logic                ring_push,
  output logic [WORD_BITS-1:0] ring_push_data,

  // State
  output logic [10:0]         rows_received,
  output logic                stream_ended,
  output logic                discarding,
  output logic                ingress_idle,
  output logic                stream_error
);

  localparam logic [1:0] PORT_CLOSED = 2'd0;
  localparam logic [1:0] PORT_OPEN = 2'd1;
  localparam logic [1:0] PORT_DISCARD = 2'd2;

  // Beat held in the ingress queue: column word, tag and tlast
  localparam int BEAT_BITS = WORD_BITS + 28;

  // Port state and tready

  logic [1:0] port_state;
  logic [1:0] port_next;
  logic       tready_q;
  logic       take;
  logic       take_last;
  logic       store;
  logic       pop;
  logic       head_valid;
  logic       spare_valid;
  logic [1:0] queue_count;
  logic [1:0] queue_next;

  assign take = mat_tvalid & tready_q;
  assign take_last = take & mat_tlast;
  assign store = take & (port_state == PORT_OPEN) & ~pass_abort & ~pass_start;

  always_comb begin
    port_next = port_state;
    if (take_last) begin
      port_next = PORT_CLOSED;
    end
    if (pass_abort && port_state == PORT_OPEN && !take_last) begin
      port_next = PORT_DISCARD;
    end
    if (pass_start) begin
      port_next = PORT_OPEN;
    end
  end

  assign queue_count = {1'b0, head_valid} + {1'b0, spare_valid};

  always_comb begin
    if (pass_start || pass_abort) begin
      queue_next = 2'd0;
    end else begin
      queue_next = queue_count + {1'b0, store} - {1'b0, pop};
    end
  end

  // tready must fall in the cycle after the tlast transfer, so mat_tvalid and
  // mat_tlast reach this flop and the port state through a few gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_CLOSED;
      tready_q <= 1'b0;
    end else begin
      port_state <= port_next;
      case (port_next)
        PORT_OPEN: tready_q <= queue_next != 2'd2;
        PORT_DISCARD: tready_q <= 1'b1;
        default: tready_q <= 1'b0;
      endcase
    end
  end

  assign mat_tready = tready_q;
  assign discarding = port_state == PORT_DISCARD;

  // Two-beat queue, written from the port

  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_clk;
  logic                 spare_clk;

  assign port_beat = {mat_tlast, mat_tdata[BEAT_NOP:0]};
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (spare_valid | store);
  assign spare_load = store & ~(head_free & ~spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start || pass_abort) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | store;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_free) begin
        spare_valid <= 1'b0;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : port_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= port_beat;
  end

  // Reserved beat bits are ignored
  logic unused_reserved;

  assign unused_reserved = ^mat_tdata[255:BEAT_NOP+1];

  // Beat fields

  logic [WORD_BITS-1:0] beat_data;
  logic [9:0]           beat_row;
  logic [9:0]           beat_col;
  logic [2:0]           beat_rsize;
  logic                 beat_diag;
  logic                 beat_eob;
  logic                 beat_eor;
  logic                 beat_nop;
  logic                 beat_last;

  assign beat_data = head_beat[WORD_BITS-1:0];
  assign beat_row = head_beat[BEAT_ROW_LSB +: 10];
  assign beat_col = head_beat[BEAT_COL_LSB +: 10];
  assign beat_rsize = head_beat[BEAT_RSIZE_LSB +: 3];
  assign beat_diag = head_beat[BEAT_DIAG];
  assign beat_eob = head_beat[BEAT_EOB];
  assign beat_eor = head_beat[BEAT_EOR];
  assign beat_nop = head_beat[BEAT_NOP];
  assign beat_last = head_beat[BEAT_BITS-1];

  // Block state of the writing half

  logic [1:0][8:0] word_count;
  logic            off_partial;
  logic [2:0]      off_columns;
  logic [2:0]      dinv_columns;
  logic            read_half;
  logic            swap;

  assign read_half = ~write_half;

  // A block reserves six words when it starts, because n_c is only known at eob
  logic off_beat;
  logic dinv_beat;
  logic off_room;
  logic entry_room;
  logic off_go;
  logic off_end;
  logic dinv_go;
  logic dinv_end;
  logic forced_end;

  assign off_beat = head_valid & ~beat_nop & ~beat_diag;
  assign dinv_beat = head_valid & ~beat_nop & beat_diag;
  assign off_room = (word_count[write_half] <= 9'd250) & (entry_count[write_half] <= 9'd255);
  assign entry_room = entry_count[write_half] <= 9'd255;
  assign off_end = beat_eob | (off_columns == 3'd5);
  assign dinv_end = beat_eob | beat_eor | (dinv_columns == 3'd5);
  assign forced_end = (dinv_columns == 3'd5) & ~beat_eob & ~beat_eor;
  assign off_go = off_beat & (off_partial | (off_room & ~swap));
  assign dinv_go = dinv_beat & ring_can_push & (~dinv_end | entry_room);
  assign pop = (head_valid & beat_nop) | off_go | dinv_go;

  // Hand the halves over at a block boundary of the writing half
  assign swap = read_half_consumed & (entry_count[write_half] != 9'd0) & ~off_partial;

  // Writes

  assign value_write = off_go;
  assign value_write_addr = word_count[write_half][7:0];
  assign value_write_data = beat_data;

  assign index_write = (off_go & off_end) | (dinv_go & dinv_end);
  assign index_write_addr = entry_count[write_half][7:0];

  always_comb begin
    index_write_data = '0;
    index_write_data[INDEX_COL_LSB +: 10] = beat_col;
    index_write_data[INDEX_ROW_LSB +: 10] = beat_row;
    index_write_data[INDEX_RSIZE_LSB +: 3] = beat_rsize;
    index_write_data[INDEX_NCOLS_LSB +: 3] = (beat_diag ? dinv_columns : off_columns) + 3'd1;
    index_write_data[INDEX_DIAG] = beat_diag;
    index_write_data[INDEX_EOR] = beat_eor;
  end

  assign ring_push = dinv_go;
  assign ring_push_data = beat_data;

  // Counters and half swap

  logic clear;

  assign clear = pass_start | pass_abort;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_half <= 1'b0;
      entry_count <= '0;
      word_count <= '0;
      off_partial <= 1'b0;
      off_columns <= 3'd0;
      dinv_columns <= 3'd0;
      rows_received <= 11'd0;
      stream_ended <= 1'b0;
    end else begin
      if (value_write) begin
        word_count[write_half] <= word_count[write_half] + 9'd1;
      end
      if (index_write) begin
        entry_count[write_half] <= entry_count[write_half] + 9'd1;
      end
      if (swap) begin
        write_half <= read_half;
        entry_count[read_half] <= 9'd0;
        word_count[read_half] <= 9'd0;
      end
      if (off_go) begin
        off_partial <= ~off_end;
        off_columns <= off_end ? 3'd0 : off_columns + 3'd1;
      end
      if (dinv_go) begin
        dinv_columns <= dinv_end ? 3'd0 : dinv_columns + 3'd1;
      end
      if (dinv_go && dinv_end) begin
        rows_received <= rows_received + 11'd1;
      end
      if (pop && beat_last) begin
        stream_ended <= 1'b1;
      end
    end
  end

  assign ingress_idle = ~head_valid & ~spare_valid & ~off_partial & (dinv_columns == 3'd0);

  // Stream checks

  logic column_go;
  logic rsize_bad;
  logic range_bad;
  logic order_bad;
  logic dinv_bad;
  logic beat_bad;

  assign column_go = off_go | dinv_go;
  assign rsize_bad = (beat_rsize < 3'd3) | (beat_rsize > 3'd6);
  assign range_bad = ({1'b0, beat_row} >= pass_rows) | ({1'b0, beat_col} >= pass_rows);
  assign order_bad = ~beat_diag & (pass_dir ? (beat_col <= beat_row) : (beat_col >= beat_row));
  assign dinv_bad = beat_diag & ((beat_col != beat_row) | (dinv_end & ((dinv_columns + 3'd1) != beat_rsize)) | forced_end);
  assign beat_bad = column_go & (rsize_bad | range_bad | order_bad | dinv_bad);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stream_error <= 1'b0;
    end else if (beat_bad) begin
      stream_error <= 1'b1;
    end
  end

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && queue_count == 2'd2));
      assert (!(value_write && word_count[write_half] >= 9'd256));
      assert (!(index_write && entry_count[write_half] >= 9'd256));
    end
  end

endmodule
