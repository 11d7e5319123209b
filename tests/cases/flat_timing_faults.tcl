# Faults laid onto the flat strip, each of which flat timing must catch

# A heavy load on a result port, which the east output register cannot drive in time
set_load 2000 [get_ports res_valid]

# One slice's clock held still, so its registers are left untimed
set_case_analysis 0 [get_pins -of_objects [get_nets {group[5].slice/clk}]]
