{
  "top": "cve_lane",
  "files": [
    "rtl/cve_clock_gate.sv",
    "rtl/cve_sram_256x64.sv",
    "rtl/cve_sram_128x64.sv",
    "rtl/cve_lane_op_buffer.sv",
    "rtl/cve_lane_source_copy.sv",
    "rtl/cve_lane_checker.sv",
    "rtl/cve_lane_bit_window.sv",
    "rtl/cve_lane_code_sorter.sv",
    "rtl/cve_lane_compressed_buffer.sv",
    "rtl/cve_lane_length_store.sv",
    "rtl/cve_lane_symbol_table.sv",
    "rtl/cve_lane_decoder.sv",
    "rtl/cve_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cve_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/cve_sync.sv",
      "rtl/cve_reset_sync.sv",
      "rtl/cve_top_source_port.sv",
      "rtl/cve_top_compressed_port.sv",
      "rtl/cve_top_source_bus.sv",
      "rtl/cve_top_staging.sv",
      "rtl/cve_top_order_queue.sv",
      "rtl/cve_top_result.sv",
      "rtl/cve_top_counters.sv",
      "rtl/cve_top_snapshot.sv",
      "rtl/cve_top_config_copy.sv",
      "rtl/cve_top_ring_node.sv",
      "rtl/cve_top.sv",
      "tb/cve_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=errors",
      "+test=framing",
      "+test=races",
      "+test=order",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cve_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/cve_lane.tcl", "sdc": ["constraints/cve_lane.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
