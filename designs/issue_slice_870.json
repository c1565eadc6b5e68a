{
  "top": "issue_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/regfile_copy.v",
    "rtl/payload_ram.v",
    "rtl/live_value_table.v",
    "rtl/lane_regfile.v",
    "rtl/issue_queue.v",
    "rtl/issue_lane.v",
    "rtl/alu.v",
    "rtl/operand_select.v",
    "rtl/exec_unit.v",
    "rtl/ready_table.v",
    "rtl/dispatch_buffer.v",
    "rtl/steering.v",
    "rtl/event_counters.v",
    "rtl/release_id.v",
    "rtl/axi_regs.v",
    "rtl/issue_slice.v"
  ],
  "inc": [],
  "defines": {
    "SLICE_REVISION": "12",
    "SLICE_MINOR": "3"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.15,
      "target_ns": 1.15
    },
    {
      "port": "axi_clk",
      "period_ns": 2.3,
      "target_ns": 2.3
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_tb",
    "files": [
      "tb/slice_model.sv",
      "tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": {
      "EXPECTED_REVISION": "12",
      "EXPECTED_MINOR": "3"
    },
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=chains +seed=1",
      "+test=loads +seed=1",
      "+test=queue +seed=1",
      "+test=lanes +seed=1",
      "+test=axi +seed=1",
      "+test=core_reset +seed=1",
      "+test=axi_reset +seed=1",
      "+test=random +seed=1 +seeds=4",
      "+test=boot +seed=1",
      "+test=reuse +seed=1",
      "+test=block_id +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/slice_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "issue_lane",
    "exec_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/issue_slice.tcl",
    "sdc": [
      "eco/constraints_870/issue_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
