{
  "top": "yadkin_nfa",
  "files": [
    "rtl/nfa_pkg.sv",
    "rtl/nfa_clock_gate.sv",
    "rtl/nfa_sync.sv",
    "rtl/nfa_reset_sync.sv",
    "rtl/nfa_payload_buffer.sv",
    "rtl/nfa_class_map.sv",
    "rtl/nfa_node_bank.sv",
    "rtl/nfa_ingress.sv",
    "rtl/nfa_step_control.sv",
    "rtl/nfa_worklist.sv",
    "rtl/nfa_worker.sv",
    "rtl/nfa_crossbar.sv",
    "rtl/nfa_visited_filter.sv",
    "rtl/nfa_result_queue.sv",
    "rtl/nfa_egress.sv",
    "rtl/nfa_credit_pipe.sv",
    "rtl/nfa_ring_node.sv",
    "rtl/nfa_config_bridge.sv",
    "rtl/yadkin_nfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yadkin_nfa_tb",
    "files": [
      "model/nfa_ref_model.sv",
      "tb/yadkin_nfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/loop_heavy_workload.txt"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=loops",
      "+test=matches",
      "+test=anchored",
      "+test=contexts",
      "+test=core_reset",
      "+test=ring",
      "+test=backpressure",
      "+test=segments",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfa_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/yadkin_nfa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_byte",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
