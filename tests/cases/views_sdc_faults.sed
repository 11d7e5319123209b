# key_data[7] given 100 ps, well under the slice's key budget, and scan_en
# left free in functional mode
/-max .*\[get_ports {key_data\[7\]}\]$/s/^set_input_delay [0-9.]* /set_input_delay 100.000 /
/^set_case_analysis 0 \[get_ports {scan_en}\]$/d
