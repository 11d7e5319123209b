# Sheridan-ACL slice partition, as implemented
include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/1_synth.v"
def = "build/acl_slice/6_final.def"
gds = "build/acl_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# Chains are stitched in the layout, so the RTL has the ports but no chain.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# Slice port budgets, derived in the plan from the station at the spine centre
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
