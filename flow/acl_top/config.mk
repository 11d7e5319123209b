# acl_top settings

export DESIGN := acl_top
export RTL_FILES := rtl/acl_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/acl_top.sv $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE := constraints/acl_top.sdc
# Slice port budgets held by the layout's repairs, and the mean clock
# insertion of the slice's registers behind its clock pin at SS, which the
# slice's flow writes from its final layout
export SLICE_BUDGET_SDC := constraints/acl_top_budgets.sdc
SLICE_INSERTION := build/acl_slice/acl_slice_insertion.mk
-include $(SLICE_INSERTION)
export SLICE_INSERTION_EARLY SLICE_INSERTION_LATE
export SYNTH_BLACKBOXES := acl_slice
# Both ties of every revision bit, wired or not
export KEEP_CELLS := apb_regs.revision_field.*.tie_*
VT_LIST := RVT LVT

# Slice abstract, from the slice's own macros
SLICE_MACROS := fakeram_256x64 fakeram7_256x32

# Floorplan
# The ends and the spine are given at their least sizes, and the floorplan
# grows one of them only if the outline misses its ratio by more than 1%.
# The slices stand flush with the long edges, so the core takes no margin.
export CORE_MARGIN := 0.0
export OUTLINE_RATIO := 5.0
export END_WIDTH := 25.0
export SPINE_LEAST := 20.0
export CHANNEL_WIDTH := 8.0
export CHANNEL_LIMIT := 10.0
export SLICE_HALO := 1.08
export STATION_WIDTH := 20.0
export END_HEIGHT := 120.0
export WEST_REACH := 60.0

# Slices and stations by instance name, each with its group or pair number
export SLICE_INSTANCES := group\[*\].slice
export STATION_INSTANCES := pair\[*\].station.*

# Logic of the two ends
export WEST_INSTANCES := ingress.* write_launch.* apb_regs.* reset_sync.*
export TAG_INSTANCES := tag_store.*
export EAST_INSTANCES := east_output.*

# Spare cells
# Three clusters in the west fence (key ingress at both ends, the APB block
# between), one at the east side of each station and two at the east output.
# The east ones hold a result field's worth of OR2, AND2 and inverters
# together, one beside the fence's west side where the output registers
# stand and one at the result pins.
export SPARE_CLUSTER := dff 4 inv 4 buf 2 nand2 4 nor2 4 and2 2 or2 2 xor2 2 \
  ao21 2 oa21 2 aoi21 2 oai21 2 aoi22 2 tielo 1 tiehi 1
export SPARE_EAST_CLUSTER := dff 4 inv 8 buf 2 nand2 4 nor2 4 and2 8 or2 8 xor2 2 \
  ao21 2 oa21 2 aoi21 2 oai21 2 aoi22 2 tielo 1 tiehi 1
export SPARE_CLUSTERS := \
  {ingress_0 fence west west SPARE_CLUSTER} {apb fence west centre SPARE_CLUSTER} \
  {ingress_1 fence west east SPARE_CLUSTER} \
  {station_0 fence station_0 east SPARE_CLUSTER} {station_1 fence station_1 east SPARE_CLUSTER} \
  {station_2 fence station_2 east SPARE_CLUSTER} {station_3 fence station_3 east SPARE_CLUSTER} \
  {east_0 fence east west SPARE_EAST_CLUSTER} {east_1 pins res_* centre SPARE_EAST_CLUSTER}
export SPARE_INSET := 1.0
export SPARE_REACH := 10.0
export SPARE_MACRO_HALO := $(SLICE_HALO)
# A bit-wise change of res_action needs a two-input gate a bit, so the final
# layout must keep 16 of each of these within 30 um of the output registers.
export SPARE_NEAR_REGISTERS := east_output.*
export SPARE_NEAR_KINDS := or2 and2 inv
export SPARE_NEAR_COUNT := 16
export SPARE_NEAR_DISTANCE := 30.0

# Pins on the two short edges, listed from north to south. The anchor pin
# sits at the height of the spine's centre line. On the west edge that is the
# middle of the key, the widest bus, so that it enters the spine evenly.
export PIN_LAYER := M4
export PIN_PITCH := 0.192
export WEST_PINS := apb_prdata* apb_pready apb_pslverr apb_pwdata* apb_paddr* \
  apb_pwrite apb_penable apb_psel presetn pclk rst_n clk key_valid key_tag* key_data* \
  scan_en scan_in*
export WEST_ANCHOR := key_data[64]
export EAST_PINS := res_valid res_hit res_timeout res_priority* res_action* res_tag* scan_out*
export EAST_ANCHOR := res_valid

# Power grid
export PDN_PIN_LAYER := M9
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 5.4
# The via stacks from M5 to M8 land an M6 pad as tall as the M8 strap is wide,
# and the deck allows M6 no wider than 0.64 um, so M8 stays under that.
export PDN_M8_WIDTH := 0.544
# Every M8 strap drops a via stack onto each slice strap it crosses, so a
# pitch of 5.4 um halves the run along a slice strap to the nearest stack.
export PDN_M8_PITCH := 5.4
export PDN_M9_WIDTH := 1.6
export PDN_M9_PITCH := 21.6

# Placement
# The top's rows are about 5% full, so a low target costs nothing. At 0.6 the
# end logic packed against its fence at the spine and overflowed the routes.
export PLACE_DENSITY := 0.35

# Setup margin in ps, the skew allowed between a station and its slices
export PLACE_SETUP_MARGIN := 50

# Routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export ROUTING_ADJUSTMENT := 0.25
export UPPER_ROUTING_ADJUSTMENT := 0.10
# Nets whose pins lie at least SPINE_RUN um apart along the strip are routed
# in SPINE_LAYERS, which keeps the spine's long runs off M2 and M3. Port
# paths keep the full range.
export SPINE_LAYERS := M4-M7
export SPINE_RUN := 20

# Scan, chains 0 to 3 run through the slices in the RTL
export SCAN_CHAINS := 6
export TOP_CHAINS := {4 clk} {5 pclk}
export SCAN_NOT_LAST := *_sync.stage*

# Clock tree
# The trunk, its branches and the tap runs carry no register pin and are
# kept on M6 and M7, which halves their delay against the lower layers. The
# platform prices clock wires at the mean of all layers, so the trees below
# the taps are estimated on M5, as they are in the slice.
export CLOCK_MIN_LAYER := M6
export CLOCK_WIRE_LAYER := M5
export CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_STEP := 150
export CTS_MAX_SKEW := 30

# Balance, in ps at SS: delay buffers of about a step each are added where
# a subtree is early, until every sink is within the tolerance of the latest
export CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_R
export CLOCK_DELAY_STEP := 35
export CLOCK_BALANCE_ROUNDS := 4
export CLOCK_BALANCE_TOLERANCE := 20
export CLOCK_DELAY_DRIVER := BUFx12f_ASAP7_75t_R

# Timing repair behind the tree, in ps
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
export ECO_SETUP_MARGIN := 0
export ECO_HOLD_MARGIN := 2

# GDS: the slices' banks have no layout in the kit and stay empty cells
export GDS_ALLOW_EMPTY := fakeram.*

# Metal-only ECO of release 1.3.1
# Each action register's D input gets an OR2 spare with the timeout's D
# input, and the revision field is tied to 2.
export ECO_ACTION_BITS := 16
export ECO_ACTION_REGISTER := east_output.res_action[%d]$$_DFF_P_
export ECO_TIMEOUT_REGISTER := east_output.res_timeout$$_DFF_P_
export ECO_SPARE_PATTERN := spare_east_*
export ECO_SPARE_OR := OR2x2_ASAP7_75t_R
export ECO_REVISION := 2
export ECO_REVISION_TIE := apb_regs.revision_field.field[%d].tie_%s
