{
  "top": "acl_slice",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/common/acl_clock_gate.sv",
    "rtl/common/acl_node_bank.sv",
    "rtl/common/acl_rule_bank.sv",
    "rtl/common/acl_sync.sv",
    "rtl/slice/acl_chunk_store.sv",
    "rtl/slice/acl_fanout_queue.sv",
    "rtl/slice/acl_leaf_stage.sv",
    "rtl/slice/acl_level_stage.sv",
    "rtl/slice/acl_lost_flags.sv",
    "rtl/slice/acl_result_collect.sv",
    "rtl/slice/acl_slice.sv",
    "rtl/slice/acl_slice_registers.sv",
    "rtl/slice/acl_slot_table.sv",
    "rtl/slice/acl_visit_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_slice_tb",
    "files": [
      "tb/acl_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=visit",
      "+test=writes",
      "+test=wide",
      "+test=budget",
      "+test=stress +case=tests/cases/stress.txt",
      "+test=handover",
      "+test=reset",
      "+test=ready +case=tests/cases/ready.txt",
      "+test=forked,stops +case=tests/cases/forked.txt",
      "+test=prune,lost +case=tests/cases/prune.txt",
      "+test=holders +case=tests/cases/slice_holders.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_slice/config.mk",
    "sdc": [
      "constraints/acl_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}