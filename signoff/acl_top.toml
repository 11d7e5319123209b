# Sheridan-ACL strip top level, as implemented
include = "signoff/acl_top.limits.toml"
design = "designs/acl_top.json"
patience = 4

[files]
synth = "build/acl_top/1_synth.v"
def = "build/acl_top/6_final.def"
gds = "build/acl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.sdc"]

[[macro]]
name = "acl_slice"
lef = "build/acl_slice/acl_slice.lef"
gds = "build/acl_slice/6_final.gds"
lib = { slow = "build/acl_slice/acl_slice_SS.lib", typical = "build/acl_slice/acl_slice_TT.lib", fast = "build/acl_slice/acl_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# Chains 4 and 5 are stitched in the layout; chains 0 to 3 run through the slices.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# The reset and APB inputs cross into their own domains through two flops.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and synchronized at the west end"
