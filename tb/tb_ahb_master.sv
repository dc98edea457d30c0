// AHB-Lite master

`timescale 1ns/1ps

module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  int          cycle,
  output logic        sel,
  output logic [31:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [2:0]  burst,
  output logic [3:0]  prot,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        readyout,
  input  logic        resp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 32;

  // Drive after the edge: Verilator can let a flop see a value that a process
  // resumed at the same edge assigns, even with a non-blocking assignment
  localparam realtime DRIVE = 0.2ns;

  int errors = 0;
  int transfers = 0;
  int error_responses = 0;
  int last_waits = 0;
  realtime last_end = 0;
  logic idle_select = 1'b0;

  // Every transfer has one wait state, and the first after hresetn up to two more
  logic first_after_reset = 1'b1;

  always @(negedge hresetn) first_after_reset = 1'b1;

  initial begin
    sel = 1'b0;
    addr = '0;
    trans = IDLE;
    write = 1'b0;
    size = 3'd2;
    burst = 3'd0;
    prot = 4'b0011;
    wdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: AHB %s", cycle, message);
  endfunction

  function automatic string kind(logic is_write, logic [31:0] address, logic [2:0] size_code);
    string direction;
    direction = "read";
    if (is_write) direction = "write";
    return $sformatf("%s 0x%08h size %0d", direction, address, size_code);
  endfunction

  task automatic address_phase(logic is_write, logic [31:0] address, logic [2:0] size_code);
    #DRIVE;
    sel = 1'b1;
    trans = NONSEQ;
    write = is_write;
    addr = address;
    size = size_code;
    burst = 3'd0;
    prot = 4'b0011;
  endtask

  task automatic idle_phase();
    #DRIVE;
    sel = idle_select;
    trans = IDLE;
    write = 1'b0;
  endtask

  // Wait out a data phase; error is 1 for the two-cycle ERROR response
  task automatic data_response(string what, output logic error, output logic [31:0] data);
    int waits;
    int allowed;
    waits = 0;
    error = 1'b0;
    allowed = first_after_reset ? 3 : 1;
    first_after_reset = 1'b0;
    forever begin
      @(posedge hclk);
      last_waits = waits;
      if ((readyout || resp) && (waits < 1 || waits > allowed)) begin
        fail($sformatf("%s: %0d wait states before the response, expected 1 to %0d", what, waits, allowed));
      end
      if (readyout && !resp) begin
        data = rdata;
        last_end = $realtime;
        break;
      end
      if (!readyout && resp) begin
        idle_phase();
        @(posedge hclk);
        if (!(readyout && resp)) begin
          fail($sformatf("%s: ERROR response not completed in its second cycle (readyout %0b resp %0b)",
                         what, readyout, resp));
        end
        error = 1'b1;
        data = 'x;
        last_end = $realtime;
        break;
      end
      if (readyout && resp) begin
        fail($sformatf("%s: ERROR response without its first cycle", what));
        error = 1'b1;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("%s: no response after %0d wait states", what, WAIT_LIMIT));
        break;
      end
    end
  endtask

  // One transfer with an idle bus before and after it
  // expect_response: 0 OKAY, 1 ERROR, 2 either; at_edge: the caller is at a rising edge of hclk
  task automatic perform(logic is_write, logic [31:0] address, logic [2:0] size_code, logic [31:0] data,
                          int expect_response, logic at_edge, output logic [31:0] read_data);
    logic error;
    string what;
    what = kind(is_write, address, size_code);
    if (!at_edge) @(posedge hclk);
    address_phase(is_write, address, size_code);
    @(posedge hclk);
    while (!readyout) @(posedge hclk);
    idle_phase();
    if (is_write) wdata = data;
    data_response(what, error, read_data);
    transfers++;
    if (error) error_responses++;
    if (error && expect_response == 0) fail($sformatf("%s: ERROR response, OKAY expected", what));
    if (!error && expect_response == 1) fail($sformatf("%s: OKAY response, ERROR expected", what));
  endtask

  // Hand each transfer to the one process below. Verilator copies a task into every caller, and the
  // testbench's runs make thousands of transfers, so the callers keep only this.
  logic        request_write;
  logic [31:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  int          request_expect;
  logic        request_at_edge;
  logic [31:0] response_data;
  int          requested = 0;
  int          served = 0;

  task automatic transfer(logic is_write, logic [31:0] address, logic [2:0] size_code, logic [31:0] data,
                          int expect_response, logic at_edge, output logic [31:0] read_data);
    request_write = is_write;
    request_address = address;
    request_size = size_code;
    request_data = data;
    request_expect = expect_response;
    request_at_edge = at_edge;
    requested++;
    wait (served == requested);
    read_data = response_data;
  endtask

  initial begin
    forever begin
      wait (served != requested);
      perform(request_write, request_address, request_size, request_data, request_expect, request_at_edge,
              response_data);
      served++;
    end
  end

  // Write followed by a read in the next address phase
  task automatic write_then_read(logic [31:0] write_address, logic [31:0] data, logic [31:0] read_address,
                                 output logic [31:0] read_data);
    logic error;
    logic [31:0] ignored;
    @(posedge hclk);
    address_phase(1'b1, write_address, 3'd2);
    @(posedge hclk);
    while (!readyout) @(posedge hclk);
    address_phase(1'b0, read_address, 3'd2);
    wdata = data;
    data_response(kind(1'b1, write_address, 3'd2), error, ignored);
    if (error) fail("pipelined write: ERROR response");
    idle_phase();
    data_response(kind(1'b0, read_address, 3'd2), error, read_data);
    if (error) fail("pipelined read: ERROR response");
    transfers += 2;
  endtask

  // Up to four transfers back to back, each address phase in the last cycle of the data phase before it.
  // The caller is at a rising edge of hclk.
  task automatic back_to_back(int count, logic is_write [4], logic [31:0] address [4], logic [31:0] data [4],
                              output logic error [4], output logic [31:0] read_data [4]);
    address_phase(is_write[0], address[0], 3'd2);
    @(posedge hclk);
    while (!readyout) @(posedge hclk);
    for (int i = 0; i < count; i++) begin
      if (i + 1 < count) address_phase(is_write[i + 1], address[i + 1], 3'd2);
      else idle_phase();
      if (is_write[i]) wdata = data[i];
      data_response(kind(is_write[i], address[i], 3'd2), error[i], read_data[i]);
      transfers++;
      if (error[i]) error_responses++;

      // An ERROR response cancels the address phase behind it, so present it again
      if (error[i] && i + 1 < count) begin
        address_phase(is_write[i + 1], address[i + 1], 3'd2);
        @(posedge hclk);
        while (!readyout) @(posedge hclk);
      end
    end
  endtask

  // NONSEQ transfers at every edge for count edges, taken from the list in turn, as a master outside
  // the AHB reset keeps issuing them. The caller has just pulled hresetn low and releases it after the
  // task returns at the last edge. After the fourth edge the slave must show OKAY with no wait state.
  task automatic traffic(int count, logic is_write [8], logic [31:0] address [8], logic [31:0] data [8],
                         output int bad, output string first_bad);
    int next;
    next = 0;
    bad = 0;
    first_bad = "";
    sel = 1'b1;
    trans = NONSEQ;
    write = is_write[0];
    addr = address[0];
    size = 3'd2;
    for (int edge_index = 1; edge_index <= count; edge_index++) begin
      @(posedge hclk);
      if (edge_index > 4 && !(readyout && !resp)) begin
        if (bad == 0) first_bad = $sformatf("readyout %0b resp %0b at edge %0d", readyout, resp, edge_index);
        bad++;
      end
      if (edge_index == count) break;

      // Move on only when the address phase has been sampled with HREADY high
      if (readyout) begin
        #DRIVE;
        wdata = data[next];
        next = (next + 1) % 8;
        write = is_write[next];
        addr = address[next];
      end
    end
  endtask

  // Track data phases from the bus itself, so that idle cycles get a zero-wait OKAY
  logic monitor_pending = 1'b0;

  int reset_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      monitor_pending <= 1'b0;
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 4 && !(readyout && !resp)) begin
        fail($sformatf("readyout %0b resp %0b in AHB reset", readyout, resp));
      end
    end else begin
      reset_edges <= 0;
      if (!monitor_pending && !(readyout && !resp)) begin
        fail($sformatf("idle bus answered with readyout %0b resp %0b", readyout, resp));
      end
      if (readyout) begin
        monitor_pending <= sel && trans[1];
      end
    end
  end

endmodule
