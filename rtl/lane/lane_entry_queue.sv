// Lane index entry reader and queue

module lane_entry_queue
  import trsv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,

  // Halves
  input  logic            write_half,
  input  logic [1:0][8:0] entry_count,
  output logic            read_half_consumed,

  // Index buffer reads
  output logic            index_read,
  output logic            index_read_half,
  output logic [7:0]      index_read_addr,
  input  logic            index_granted,
  input  logic            entry_valid,
  input  logic            entry_half,
  input  logic [27:0]     entry_data,

  // Head entry and the one behind it
  output logic            head_valid,
  output logic [9:0]      head_row,
  output logic [2:0]      head_rsize,
  output logic [2:0]      head_ncols,
  output logic            head_diag,
  output logic            head_half,
  output logic [7:0]      head_base,
  output logic            next_valid,
  output logic            next_diag,
  input  logic            pop,

  // Fetch walks the queue ahead of the head
  output logic            fetch_valid,
  output logic [9:0]      fetch_row,
  output logic [9:0]      fetch_col,
  output logic            fetch_diag,
  output logic            fetch_row_first,
  output logic            fetch_rhs_done,
  input  logic            fetch_rhs_taken,
  input  logic            fetch_advance,

  output logic            queue_idle
);

  localparam int STORE_DEPTH = 16;
  localparam int DEPTH = STORE_DEPTH + 2;
  localparam int ENTRY_BITS = 37;

  // Entry reader: all of the reading half, then the writing half as it fills

  logic       reader_half;
  logic [8:0] reader_pointer;
  logic [1:0] reads_in_flight;
  logic [4:0] count;
  logic       reader_on_read_half;
  logic       reader_has_entry;
  logic       reader_switch;
  logic       queue_space;

  assign reader_on_read_half = reader_half != write_half;
  assign reader_has_entry = reader_pointer < entry_count[reader_half];
  assign reader_switch = reader_on_read_half & ~reader_has_entry;
  assign queue_space = ({3'd0, reads_in_flight} + count) < 5'(DEPTH);

  assign index_read = reader_has_entry & queue_space;
  assign index_read_half = reader_half;
  assign index_read_addr = reader_pointer[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reader_half <= 1'b0;
      reader_pointer <= 9'd0;
    end else if (reader_switch) begin
      reader_half <= write_half;
      reader_pointer <= 9'd0;
    end else if (index_granted) begin
      reader_pointer <= reader_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reads_in_flight <= 2'd0;
    end else begin
      reads_in_flight <= reads_in_flight + {1'b0, index_granted} - {1'b0, entry_valid};
    end
  end

  // Word base of each off-diagonal block, counted from the start of its half

  logic       last_valid;
  logic       last_half;
  logic       last_diag;
  logic [7:0] word_total;
  logic [2:0] new_ncols;
  logic       new_diag;
  logic       new_visit;
  logic [7:0] new_base;

  assign new_ncols = entry_data[INDEX_NCOLS_LSB +: 3];
  assign new_diag = entry_data[INDEX_DIAG];
  assign new_visit = ~last_valid | (entry_half != last_half);
  assign new_base = new_visit ? 8'd0 : word_total;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_valid <= 1'b0;
      last_half <= 1'b0;
      last_diag <= 1'b1;
      word_total <= 8'd0;
    end else if (entry_valid) begin
      last_valid <= 1'b1;
      last_half <= entry_half;
      last_diag <= new_diag;
      word_total <= new_base + (new_diag ? 8'd0 : {5'd0, new_ncols});
    end
  end

  // Queue: head and next in registers, the rest in a circular store, so that
  // a pop at the end of the issue decision loads only the two views. An entry
  // holds col, row, rsize, ncols, diag, first of its row, half and word base.

  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] view_head;
  logic [ENTRY_BITS-1:0] view_next;
  logic [ENTRY_BITS-1:0] store_head;
  logic [4:0]            left;
  logic                  push_head;
  logic                  push_next;
  logic                  push_store;
  logic                  shift_store;
  logic [3:0]            store_read;
  logic [3:0]            store_write;

  assign new_entry = {entry_data[INDEX_COL_LSB +: 10], entry_data[INDEX_ROW_LSB +: 10],
                      entry_data[INDEX_RSIZE_LSB +: 3], new_ncols, new_diag, last_diag, entry_half, new_base};

  assign left = count - {4'd0, pop};
  assign push_head = entry_valid & (left == 5'd0);
  assign push_next = entry_valid & (left == 5'd1);
  assign push_store = entry_valid & (left >= 5'd2);
  assign shift_store = pop & (count >= 5'd3);

  always_ff @(posedge clk) begin
    if (pop && count >= 5'd2) begin
      view_head <= view_next;
    end else if (push_head) begin
      view_head <= new_entry;
    end
    if (shift_store) begin
      view_next <= store_head;
    end else if (push_next) begin
      view_next <= new_entry;
    end
  end

  logic [STORE_DEPTH-1:0][ENTRY_BITS-1:0] store_entries;

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic [ENTRY_BITS-1:0] entry_q;

    always_ff @(posedge clk) begin
      if (push_store && store_write == 4'(slot)) begin
        entry_q <= new_entry;
      end
    end

    assign store_entries[slot] = entry_q;
  end

  assign store_head = store_entries[store_read];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 5'd0;
      store_read <= 4'd0;
      store_write <= 4'd0;
    end else begin
      count <= count + {4'd0, entry_valid} - {4'd0, pop};
      if (shift_store) begin
        store_read <= store_read + 4'd1;
      end
      if (push_store) begin
        store_write <= store_write + 4'd1;
      end
    end
  end

  assign head_valid = count != 5'd0;
  assign next_valid = count > 5'd1;
  assign head_row = view_head[26:17];
  assign head_rsize = view_head[16:14];
  assign head_ncols = view_head[13:11];
  assign head_diag = view_head[10];
  assign head_half = view_head[8];
  assign head_base = view_head[7:0];
  assign next_diag = view_next[10];

  // Blocks of each half not yet fully issued; a Dinv entry leaves its half once read

  logic [1:0][8:0] pending;

  for (genvar half = 0; half < 2; half++) begin : g_pending
    logic add;
    logic remove_entry;
    logic remove_block;

    assign add = index_granted & (reader_half == 1'(half));
    assign remove_entry = entry_valid & new_diag & (entry_half == 1'(half));
    assign remove_block = pop & ~head_diag & (head_half == 1'(half));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        pending[half] <= 9'd0;
      end else begin
        pending[half] <= pending[half] + {8'd0, add} - {8'd0, remove_entry} - {8'd0, remove_block};
      end
    end
  end

  assign read_half_consumed = ~reader_on_read_half & (pending[~write_half] == 9'd0);

  // Fetch pointer, relative to the head

  logic [4:0]            fetch_pointer;
  logic                  rhs_done;
  logic [4:0]            fetch_stepped;
  logic [21:0]           fetch_stored;
  logic [3:0]            fetch_slot;

  assign fetch_slot = store_read + fetch_pointer[3:0] - 4'd2;

  assign fetch_stored = {store_entries[fetch_slot][36:17], store_entries[fetch_slot][10:9]};

  always_comb begin
    case (fetch_pointer)
      5'd0: {fetch_col, fetch_row, fetch_diag, fetch_row_first} = {view_head[36:17], view_head[10:9]};
      5'd1: {fetch_col, fetch_row, fetch_diag, fetch_row_first} = {view_next[36:17], view_next[10:9]};
      default: {fetch_col, fetch_row, fetch_diag, fetch_row_first} = fetch_stored;
    endcase
  end

  assign fetch_valid = fetch_pointer < count;
  assign fetch_rhs_done = rhs_done;
  assign fetch_stepped = fetch_pointer + {4'd0, fetch_advance};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_pointer <= 5'd0;
      rhs_done <= 1'b0;
    end else begin
      if (pop && fetch_stepped != 5'd0) begin
        fetch_pointer <= fetch_stepped - 5'd1;
      end else begin
        fetch_pointer <= fetch_stepped;
      end
      if (fetch_advance || (pop && fetch_stepped == 5'd0)) begin
        rhs_done <= 1'b0;
      end else if (fetch_rhs_taken) begin
        rhs_done <= 1'b1;
      end
    end
  end

  assign queue_idle = (count == 5'd0) & (reads_in_flight == 2'd0) & ~reader_on_read_half & ~reader_has_entry;

  // Usage rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == 5'd0));
      assert (!(entry_valid && count == 5'(DEPTH) && !pop));
      assert (!(fetch_advance && !fetch_valid));
    end
  end

endmodule
