# Clock gate of one level-3 chunk slot with its test enable tied low
/\\g_level\[3\]\.u_stage\.u_chunks\.g_slot\[5\]\.u_gate\.u_icg /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
