{
  "top": "acl_top",
  "files": [
    "build/eco/source/rtl/acl_pkg.sv",
    "build/eco/source/rtl/common/acl_clock_gate.sv",
    "build/eco/source/rtl/common/acl_node_bank.sv",
    "build/eco/source/rtl/common/acl_rule_bank.sv",
    "build/eco/source/rtl/common/acl_sync.sv",
    "build/eco/source/rtl/slice/acl_chunk_store.sv",
    "build/eco/source/rtl/slice/acl_fanout_queue.sv",
    "build/eco/source/rtl/slice/acl_leaf_stage.sv",
    "build/eco/source/rtl/slice/acl_level_stage.sv",
    "build/eco/source/rtl/slice/acl_lost_flags.sv",
    "build/eco/source/rtl/slice/acl_result_collect.sv",
    "build/eco/source/rtl/slice/acl_slice.sv",
    "build/eco/source/rtl/slice/acl_slice_registers.sv",
    "build/eco/source/rtl/slice/acl_slot_table.sv",
    "build/eco/source/rtl/slice/acl_visit_control.sv",
    "build/eco/source/rtl/top/acl_apb_regs.sv",
    "build/eco/source/rtl/top/acl_east_output.sv",
    "build/eco/source/rtl/top/acl_key_ingress.sv",
    "build/eco/source/rtl/top/acl_result_merge.sv",
    "build/eco/source/rtl/top/acl_revision.sv",
    "build/eco/source/rtl/top/acl_station.sv",
    "build/eco/source/rtl/top/acl_tag_store.sv",
    "build/eco/source/rtl/top/acl_write_launch.sv",
    "build/eco/source/rtl/acl_top.sv"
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
      "build/eco/source/tb/acl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases",
      "+test=merge +cases=build/eco/source/tests/cases",
      "+test=trie +cases=build/eco/source/tests/cases",
      "+test=writes +cases=build/eco/source/tests/cases",
      "+test=budget +cases=build/eco/source/tests/cases",
      "+test=paths +cases=build/eco/source/tests/cases",
      "+test=reset +cases=build/eco/source/tests/cases",
      "+test=ready +cases=build/eco/source/tests/cases",
      "+test=groups +cases=build/eco/source/tests/cases",
      "+test=timeouts +cases=build/eco/source/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/acl_model.py",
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