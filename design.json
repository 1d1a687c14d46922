{
  "top": "pukeko_cce",
  "files": [
    "rtl/common/cce_pkg.sv",
    "rtl/common/cce_clock_gate.sv",
    "rtl/common/cce_reset_sync.sv",
    "rtl/common/cce_sync.sv",
    "rtl/slice/cce_leading_one.sv",
    "rtl/slice/cce_reciprocal.sv",
    "rtl/slice/cce_booth_encoder.sv",
    "rtl/slice/cce_booth_multiplier.sv",
    "rtl/slice/cce_window_clamp.sv",
    "rtl/slice/cce_match.sv",
    "rtl/slice/cce_filter.sv",
    "rtl/slice/cce_window.sv",
    "rtl/slice/cce_recurrence.sv",
    "rtl/slice/cce_issue.sv",
    "rtl/slice/cce_reply_queue.sv",
    "rtl/slice/cce_send_queue.sv",
    "rtl/slice/cce_ring_writer.sv",
    "rtl/slice/cce_record_ram.sv",
    "rtl/slice/cce_ring_ram.sv",
    "rtl/slice/cce_slice_init.sv",
    "rtl/slice/cce_slice_counters.sv",
    "rtl/slice/cce_update_output.sv",
    "rtl/slice/cce_slice.sv",
    "rtl/top/cce_skid_buffer.sv",
    "rtl/top/cce_input_stage.sv",
    "rtl/top/cce_class_table.sv",
    "rtl/top/cce_row_tap.sv",
    "rtl/top/cce_dispatch_trunk.sv",
    "rtl/top/cce_merge_queue.sv",
    "rtl/top/cce_merge.sv",
    "rtl/top/cce_csr_port.sv",
    "rtl/top/cce_stream_counters.sv",
    "rtl/top/cce_bus_stage.sv",
    "rtl/top/pukeko_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "bus_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "csr_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bus_rst_n", "active": "low", "sync": false},
    {"port": "csr_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pukeko_cce_tb",
    "files": ["tb/pukeko_cce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_flow",
      "+test=backlog",
      "+test=ring",
      "+test=order",
      "+test=delay",
      "+test=classes",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_csr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": ["cce_slice", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pukeko_cce/config.mk", "sdc": ["constraints/pukeko_cce.flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
