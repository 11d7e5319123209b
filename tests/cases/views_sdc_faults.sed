# key_data[7] given 250 ps where the slice's budget is 300, and scan_en left
# free in functional mode
/-max .*\[get_ports {key_data\[7\]}\]$/s/^set_input_delay 300\.000/set_input_delay 250.000/
/^set_case_analysis 0 \[get_ports {scan_en}\]$/d
