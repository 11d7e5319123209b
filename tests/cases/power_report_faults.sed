# A register's total that is no number, a hold buffer short of a column, one
# renamed away from the netlist, and the level-0 bank 1 mW higher
/^g_level\[3\]\.u_stage\.u_queue\.head_token\[41\]\$_DFFE_PP_\t/s/\t[^\t]*$/\tn\/a/
/^hold3358\t/s/\t[^\t]*$//
s/^hold3359\t/hold3359_moved\t/
/^g_level\[0\]\.u_stage\.u_bank\.u_ram\t/s/\t0\.0026897231582552195\t\(.*\)\t0\.0028280981350690126$/\t0.0036897231582552195\t\1\t0.0038280981350690126/
