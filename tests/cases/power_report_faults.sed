# A register's total that is no number, the first hold buffer short of a
# column, the next one renamed away from the netlist, and the level-0 bank
# 10 W higher
/^g_level\[3\]\.u_stage\.u_queue\.head_token\[41\]/s/\t[^\t]*$/\tn\/a/
0,/^hold[0-9]*\t/s/^\(hold[0-9]*\t.*\)\t[^\t]*$/\1/
/^hold[0-9]*\t.*\t.*\t.*\t.*\t/{x;/^renamed$/!{s/.*/renamed/;x;s/^\(hold[0-9]*\)\t/\1_moved\t/;b};x}
/^g_level\[0\]\.u_stage\.u_bank\.u_ram\t/s/\t\([^\t]*\)$/\t1\1/
