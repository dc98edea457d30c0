{
  "top": "trsv_lane",
  "files": [
    "rtl/common/trsv_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_bit.sv",
    "rtl/fp/fp_add.sv",
    "rtl/fp/fp_fma_add.sv",
    "rtl/fp/fp_mul.sv",
    "rtl/lane/fma_row.sv",
    "rtl/lane/lane_broadcast.sv",
    "rtl/lane/lane_diag_ring.sv",
    "rtl/lane/lane_entry_queue.sv",
    "rtl/lane/lane_fetch.sv",
    "rtl/lane/lane_fma_array.sv",
    "rtl/lane/lane_index_buffer.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/lane_value_buffer.sv",
    "rtl/lane/lane_writeback.sv",
    "rtl/lane/trsv_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "neap_trsv_tb",
    "files": [
      "rtl/top/ahb_registers.sv",
      "rtl/top/command_crossing.sv",
      "rtl/top/crossbar.sv",
      "rtl/top/dispatcher.sv",
      "rtl/top/event_crossing.sv",
      "rtl/top/head_queue.sv",
      "rtl/top/neap_trsv.sv",
      "rtl/top/passthrough.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/rhs_loader.sv",
      "rtl/top/round_robin.sv",
      "rtl/top/scoreboard.sv",
      "rtl/top/solution_store.sv",
      "rtl/top/solution_unloader.sv",
      "rtl/top/status_crossing.sv",
      "rtl/top/stream_output_slice.sv",
      "rtl/top/stream_slice.sv",
      "rtl/top/two_entry_queue.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_matrix_source.sv",
      "tb/tb_passthrough_check.sv",
      "tb/tb_reset_check.sv",
      "tb/tb_rhs_source.sv",
      "tb/tb_solution_sink.sv",
      "tb/neap_trsv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=backward",
      "+test=mixed",
      "+test=short_rows",
      "+test=long_rows",
      "+test=bank_collision",
      "+test=fp_specials",
      "+test=deadlock_abort",
      "+test=core_reset",
      "+test=ahb",
      "+test=pass_boundary",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trsv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trsv_lane/config.mk",
    "sdc": [
      "constraints/trsv_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
