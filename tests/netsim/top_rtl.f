rtl/acl_pkg.sv
rtl/common/acl_clock_gate.sv
rtl/common/acl_node_bank.sv
rtl/common/acl_rule_bank.sv
rtl/common/acl_sync.sv
rtl/slice/acl_chunk_store.sv
rtl/slice/acl_fanout_queue.sv
rtl/slice/acl_leaf_stage.sv
rtl/slice/acl_level_stage.sv
rtl/slice/acl_lost_flags.sv
rtl/slice/acl_result_collect.sv
rtl/slice/acl_slice.sv
rtl/slice/acl_slice_registers.sv
rtl/slice/acl_slot_table.sv
rtl/slice/acl_visit_control.sv
rtl/top/acl_apb_regs.sv
rtl/top/acl_east_output.sv
rtl/top/acl_key_ingress.sv
rtl/top/acl_result_merge.sv
rtl/top/acl_revision.sv
rtl/top/acl_station.sv
rtl/top/acl_tag_store.sv
rtl/top/acl_write_launch.sv
rtl/acl_top.sv
