# Sheridan-ACL strip top level, as implemented
include = "signoff/acl_top.limits.toml"
design = "designs/acl_top.json"
patience = 4

[files]
synth = "$top_dir/1_synth.v"
def = "$top_dir/6_final.def"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.sdc"]

# The early sign-off of CI reads the placed slice's views instead
# (-D slice_views=build/topflow/abstract), since CI does not route the slice.
# A trial layout built elsewhere is judged with -D top_dir=FOLDER.
[vars]
slice_views = "build/acl_slice"
top_dir = "build/acl_top"

[[macro]]
name = "acl_slice"
lef = "$slice_views/acl_slice.lef"
gds = "build/acl_slice/6_final.gds"
lib = { slow = "$slice_views/acl_slice_SS.lib", typical = "$slice_views/acl_slice_TT.lib", fast = "$slice_views/acl_slice_FF.lib" }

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
reason = "both resets are asserted asynchronously and synchronized at the west end, and rst_n also by the east output register's own synchronizer"

# Table write handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.request", "write_launch.acknowledge"]
reason = "four-phase request and acknowledge, each through two flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.wdata_lo", "apb_regs.wdata_hi", "apb_regs.stage_target"]
reason = "staged word and target, held still while the request is up and loaded on the clk side only when the synchronized request launches the write"

[[crossing]]
scheme = "qualified"
from = ["write_launch.dropped"]
reason = "write status, loaded with the acknowledge and read on the pclk side only after the synchronized acknowledge has risen"

# The clk domain's reset state, shown in STATUS
[[crossing]]
scheme = "reset"
from = ["reset_sync.q"]
modes = ["func"]
reason = "the synchronized rst_n is read by pclk through a two-flop synchronizer for STATUS.clk_reset"

# Shift mode keeps the port budgets of functional operation.
[[timing.port]]
name = ["key_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports have no budget of their own in the specification. They are held
# to the slice's port budgets, since chains 0 to 3 leave through the slices.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

# Boundary cells of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
