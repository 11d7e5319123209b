# ASAP7 kit views and cell choices

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# Vt flavours, the first one gives taps and ties
VT_LIST ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG := $(call vt_tag,$(firstword $(VT_LIST)))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Liberty by corner, macros last
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(strip $(call corner_libs,SS))
export TYPICAL_LIBS := $(strip $(call corner_libs,TT))
export FAST_LIBS := $(strip $(call corner_libs,FF))

# Macros used by the design, typical view only
MACROS ?=
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

export SITE := asap7sc7p5t
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIE_LOW := TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
# Fill of each flavour, since rows of another implant take no filler
export FILL_CELLS := $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# Extraction rules and stream-out
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Cells kept out of synthesis and repair
# The fractional drives are barred for congestion, as the platform does. Flops
# without a scan twin of the same output polarity are barred because the scan
# swap replaces every DFFHQNx1-3 by the SDFH of the same drive, and SDFH has QN
# only. Scan flops and clock gates come from the swap and the RTL alone.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*

# Spare cells by kind. The kit has no 2-input mux, so an AOI22 and an
# inverter stand in for one. Its only flop with a reset (DFFASRHQN) is barred
# above, so a spare register with reset is a DFFHQN behind a spare AND2, the
# way synthesis builds every synchronous reset of the design.
export SPARE_KINDS := $(foreach pair,inv:INVx2 buf:BUFx2 nand2:NAND2x1 nor2:NOR2x1 and2:AND2x2 or2:OR2x2 \
  xor2:XOR2x1 ao21:AO21x1 oa21:OA21x2 aoi21:AOI21x1 oai21:OAI21x1 aoi22:AOI22x1 dff:DFFHQNx1 \
  tiehi:TIEHIx1 tielo:TIELOx1,{$(subst :, ,$(pair))_ASAP7_75t_$(PRIMARY_VT_TAG)})

# Scan swap, plain flop and its scan twin by drive
export SCAN_SWAP := DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
