{
  "top": "cce_slice",
  "files": [
    "build/eco/src/rtl/common/cce_pkg.sv",
    "build/eco/src/rtl/common/cce_clock_gate.sv",
    "build/eco/src/rtl/slice/cce_leading_one.sv",
    "build/eco/src/rtl/slice/cce_reciprocal.sv",
    "build/eco/src/rtl/slice/cce_booth_encoder.sv",
    "build/eco/src/rtl/slice/cce_booth_multiplier.sv",
    "build/eco/src/rtl/slice/cce_window_clamp.sv",
    "build/eco/src/rtl/slice/cce_match.sv",
    "build/eco/src/rtl/slice/cce_filter.sv",
    "build/eco/src/rtl/slice/cce_window.sv",
    "build/eco/src/rtl/slice/cce_recurrence.sv",
    "build/eco/src/rtl/slice/cce_issue.sv",
    "build/eco/src/rtl/slice/cce_reply_queue.sv",
    "build/eco/src/rtl/slice/cce_send_queue.sv",
    "build/eco/src/rtl/slice/cce_ring_writer.sv",
    "build/eco/src/rtl/slice/cce_record_ram.sv",
    "build/eco/src/rtl/slice/cce_ring_ram.sv",
    "build/eco/src/rtl/slice/cce_slice_init.sv",
    "build/eco/src/rtl/slice/cce_slice_counters.sv",
    "build/eco/src/rtl/slice/cce_update_output.sv",
    "build/eco/src/rtl/slice/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pukeko_cce_tb",
    "instance": "dut.g_slice[0].u_slice",
    "files": [
      "build/eco/src/rtl/common/cce_reset_sync.sv",
      "build/eco/src/rtl/common/cce_sync.sv",
      "build/eco/src/rtl/top/cce_skid_buffer.sv",
      "build/eco/src/rtl/top/cce_input_stage.sv",
      "build/eco/src/rtl/top/cce_class_table.sv",
      "build/eco/src/rtl/top/cce_row_tap.sv",
      "build/eco/src/rtl/top/cce_dispatch_trunk.sv",
      "build/eco/src/rtl/top/cce_merge_queue.sv",
      "build/eco/src/rtl/top/cce_merge.sv",
      "build/eco/src/rtl/top/cce_csr_port.sv",
      "build/eco/src/rtl/top/cce_stream_counters.sv",
      "build/eco/src/rtl/top/cce_bus_stage.sv",
      "build/eco/src/rtl/top/pukeko_cce.sv",
      "build/eco/src/tb/pukeko_cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=same_flow +cases=build/eco/src/tests/cases",
      "+test=backlog +cases=build/eco/src/tests/cases",
      "+test=order +cases=build/eco/src/tests/cases",
      "+test=delay +cases=build/eco/src/tests/cases",
      "+test=immediate +cases=build/eco/src/tests/cases",
      "+test=classes +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_bus +cases=build/eco/src/tests/cases",
      "+test=reset_csr +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_slice/config.mk",
    "sdc": [
      "constraints/cce_slice.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
