{
  "top": "acl_top",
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
    "rtl/slice/acl_visit_control.sv",
    "rtl/top/acl_apb_regs.sv",
    "rtl/top/acl_east_output.sv",
    "rtl/top/acl_key_ingress.sv",
    "rtl/top/acl_result_merge.sv",
    "rtl/top/acl_revision.sv",
    "rtl/top/acl_station.sv",
    "rtl/top/acl_tag_store.sv",
    "rtl/top/acl_write_launch.sv",
    "rtl/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acl_top_tb",
    "files": [
      "tb/acl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=trie,lost",
      "+test=writes",
      "+test=budget",
      "+test=paths",
      "+test=reset",
      "+test=ready",
      "+test=groups",
      "+test=timeouts,stops",
      "+test=snoops",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "acl_slice",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_top/config.mk",
    "sdc": [
      "constraints/acl_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}