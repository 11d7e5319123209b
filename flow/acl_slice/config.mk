# acl_slice settings

export DESIGN := acl_slice
export RTL_FILES := rtl/acl_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE := constraints/acl_slice.sdc
MACROS := fakeram_256x64 fakeram7_256x32
# The kit has no layout of the banks, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY := fakeram.*
VT_LIST := RVT LVT

# Synthesis
# Clock gates on the enables of the queue and prune registers, one for each
# enable of a stage (doc/plan.rst, "Register clock gates"). Sets of up to 64
# bits share a gate, and the tree builder buffers behind it.
export GATED_REGISTERS := *u_queue.head_token* *u_queue.entry_best* *u_visit.reader *u_visit.reader\[* *u_lost.flags* \
  *u_visit.eval_ts* *u_visit.eval_best_held* *u_visit.eval_more* *u_stage.eval_chunk*
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS := 4
export CLOCK_GATE_MAX_BITS := 64

# Floorplan
# Two slices and the spine must stand 1/5 as high as four slices, three
# channels and the two ends are wide (doc/plan.rst), and the core must hold
# about 12,100 um2 of cells, taps and banks at 52% after the clock tree and
# hold repair. Both together give 251 x 97.2 um.
export DIE_WIDTH := 250.992
export DIE_HEIGHT := 97.2
export CORE_MARGIN := 2.16
export MACRO_HALO := 1.0

# Banks from west to east, each found by instance name, with pin edges
# toward the middle
export MACRO_ORDER := \
  {L0 *g_level*0*u_bank* MY} {L1 *g_level*1*u_bank* MY} \
  {L2 *g_level*2*u_bank* MY} {L3 *g_level*3*u_bank* MY} \
  {leaf *u_leaf*u_bank* R0} \
  {L4 *g_level*4*u_bank* R0} {L5 *g_level*5*u_bank* R0} \
  {L6 *g_level*6*u_bank* R0} {L7 *g_level*7*u_bank* R0}

# Pins on the spine edge, by anchor from west to east. A group is centred on
# its anchor, ends at it (<) or starts at it (>).
export PIN_LAYER := M5
export PIN_PITCH := 0.192
export PIN_ORDER := \
  {west> {scan_en scan_in[3:0]}} \
  {L0 {key_data[127:112]}} {L1 {key_data[111:96]}} \
  {L2 {key_data[95:80]}} {L3 {key_data[79:64]}} \
  {leaf< {wr_valid wr_bank[3:0] wr_addr[7:0] wr_data[63:0] rst_n key_valid key_ts[5:0]}} \
  {leaf {clk}} \
  {leaf> {res_valid res_hit res_timeout res_priority[11:0] res_action[15:0]}} \
  {L4 {key_data[63:48]}} {L5 {key_data[47:32]}} \
  {L6 {key_data[31:16]}} {L7 {key_data[15:0]}} \
  {east< {scan_out[3:0]}}

# Spare cells
# A cluster stands below the pin edge of each stage's bank and one above the
# result pins for the collect. The plan derives the contents.
export SPARE_CLUSTER := dff 4 inv 4 buf 2 nand2 4 nor2 4 and2 2 or2 2 xor2 2 \
  ao21 2 oa21 2 aoi21 2 oai21 2 aoi22 2 tielo 1 tiehi 1
export SPARE_CLUSTERS := \
  {l0 macro *g_level*0*u_bank* - SPARE_CLUSTER} {l1 macro *g_level*1*u_bank* - SPARE_CLUSTER} \
  {l2 macro *g_level*2*u_bank* - SPARE_CLUSTER} {l3 macro *g_level*3*u_bank* - SPARE_CLUSTER} \
  {leaf macro *u_leaf*u_bank* - SPARE_CLUSTER} \
  {l4 macro *g_level*4*u_bank* - SPARE_CLUSTER} {l5 macro *g_level*5*u_bank* - SPARE_CLUSTER} \
  {l6 macro *g_level*6*u_bank* - SPARE_CLUSTER} {l7 macro *g_level*7*u_bank* - SPARE_CLUSTER} \
  {collect pins res_* centre SPARE_CLUSTER}
export SPARE_INSET := 1.0
export SPARE_REACH := 15.0
export SPARE_MACRO_HALO := $(MACRO_HALO)

# Power grid
export PDN_PIN_LAYER := M5
# The top feeds each strap only where its M8 straps cross, so a slice's whole
# current runs along M5 to those via stacks. Straps of 0.12 um gave 3.2% of
# drop at the top. At 0.216 um, the next width the layer allows, and with the
# top's M8 at half its pitch, the drop is 1.2%, and routing fills 14% of M5.
export PDN_M5_WIDTH := 0.216
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 5.4

# Placement
export TARGET_UTILIZATION := 52
export PLACE_DENSITY := 0.50

# Clock tree
# The platform prices clock wires at 51 ohm/um, a mean over all layers. The
# tree is routed high, so it is estimated on M5 (19 ohm/um).
export CLOCK_WIRE_LAYER := M5
export CTS_MAX_SKEW := 40
export CLOCK_PORT := clk
export CLOCK_INPUT_BUFFER := BUFx4_ASAP7_75t_R
export BANK_CLOCK_BUFFER := BUFx6f_ASAP7_75t_R
# A bank's clock gate and buffer add about 80 ps, so the gate hangs on a
# branch one or two levels above the leaves, which can lie 80 um away. Within
# 40 um the banks came out up to 77 ps after the registers' mean.
export BANK_CLOCK_REACH := 80

# Timing repair, in ps
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
export ECO_SETUP_MARGIN := 0
export ECO_HOLD_MARGIN := 2

# Routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M5
export ROUTING_ADJUSTMENT := 0.25

# Scan
export SCAN_CHAINS := 4
export SCAN_NOT_LAST :=
# Registers with a synchronous reset, as synthesis names them
export SCAN_LAST := *_SDFF*
