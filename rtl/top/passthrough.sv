// Memory return bus pass-through

module passthrough (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [39:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [39:0]  out_ctrl
);

  logic [511:0] data_stage1;
  logic [39:0]  ctrl_stage1;
  logic [511:0] data_stage2;
  logic [39:0]  ctrl_stage2;

  // Register twice, with no reset and no logic
  always_ff @(posedge clk) begin
    data_stage1 <= in_data;
    ctrl_stage1 <= in_ctrl;
  end

  always_ff @(posedge clk) begin
    data_stage2 <= data_stage1;
    ctrl_stage2 <= ctrl_stage1;
  end

  assign out_data = data_stage2;
  assign out_ctrl = ctrl_stage2;

endmodule
