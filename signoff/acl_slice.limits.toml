# Sheridan-ACL slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail; the top has 2%

[power]
macro_mw.fakeram_256x64 = 2.0  # node bank, as the specification assumes
macro_mw.fakeram7_256x32 = 1.5 # rule list (leaf bank)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"        # the outline that 52% utilization gives: 251.0 x 97.2 um, set at RTL freeze
max = 24400.0
