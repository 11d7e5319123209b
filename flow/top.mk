# Layout flow of the strip top level, and the abstract of the placed slice

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL := acl_top
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/asap7.mk

export THREADS
export OUTPUT_DIR := build/$(LEVEL)
export REPORTS_DIR := $(OUTPUT_DIR)/reports
LOG_DIR := $(OUTPUT_DIR)/logs
export SYNTH_NETLIST := $(OUTPUT_DIR)/1_synth.v
export SDC_HELPER_DIR := /opt/signoff

# Stages rerun when the digest of their inputs changes, whatever the dates
SETTINGS := flow/top.mk flow/asap7.mk flow/$(LEVEL)/config.mk tools/tools.mk
digest = mkdir -p $(dir $@) $(REPORTS_DIR) $(LOG_DIR); \
  { cat $(1); echo '$(2)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
timed = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(1)

.PHONY: all slice-abstract synth floorplan pdn global-place scan place picture cts global-route route eco final views run clean FORCE
all: place picture final views

# Slice abstract
# The views are written from the placed slice, so their clock is ideal. The
# slice is placed by its own flow first (make slice-place), which is not
# called from here because this file's exported settings would leak into it.
# The views stay out of the slice's folder, where its own flow writes the
# hand-off views of the routed slice under the same names.
export ABSTRACT_DIR := build/topflow/abstract
export SLICE_PLACED := build/acl_slice/4_place.odb
export SLICE_MACRO_LEFS := $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export SLICE_MACRO_LIBS := $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
ABSTRACT_SDC := $(ABSTRACT_DIR)/acl_slice_views.sdc
ABSTRACT_LOGS := $(ABSTRACT_DIR)/logs
SLICE_VIEWS := $(ABSTRACT_DIR)/acl_slice.lef $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/acl_slice_$(corner).lib)
slice-abstract: $(SLICE_VIEWS)

$(ABSTRACT_SDC): constraints/acl_slice.sdc
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

SS_LIBS := $(SLOW_LIBS)
TT_LIBS := $(strip $(call corner_libs,TT))
FF_LIBS := $(strip $(call corner_libs,FF))
ABSTRACT_INPUTS := $(SLICE_PLACED) flow/scripts/abstract.tcl flow/scripts/common.tcl $(SETTINGS)

# View: name, file, libraries, SDC
define view
$(ABSTRACT_DIR)/.abstract_$(1).digest: $(SLICE_PLACED) $(4) FORCE
	@$$(call digest,$(ABSTRACT_INPUTS) $(3) $(4),$$(LAYOUT))

$(2): $(ABSTRACT_DIR)/.abstract_$(1).digest
	mkdir -p $(ABSTRACT_LOGS)
	rm -f $$@ $(ABSTRACT_LOGS)/abstract_$(1).log
	ABSTRACT_VIEW=$(1) ABSTRACT_LIBS="$(3)" ABSTRACT_SDC=$(ABSTRACT_SDC) \
	  $$(call timed,$(ABSTRACT_LOGS)/abstract_$(1).log) \
	  $$(LAYOUT) -log $(ABSTRACT_LOGS)/abstract_$(1).log flow/scripts/abstract.tcl > /dev/null
	test -f $$@
endef

$(eval $(call view,lef,$(ABSTRACT_DIR)/acl_slice.lef,,))
$(foreach corner,SS TT FF,$(eval $(call view,$(corner),$(ABSTRACT_DIR)/acl_slice_$(corner).lib,$($(corner)_LIBS),$(ABSTRACT_SDC))))

# Slice views
# The top is built on the routed slice's hand-off views, since the GDS merge
# and the level checks need the slice's final layout. SLICE_VIEWS_DIR =
# build/topflow/abstract starts the top from the placed slice instead.
SLICE_VIEWS_DIR ?= build/acl_slice
export MACRO_LEFS := $(SLICE_VIEWS_DIR)/acl_slice.lef
export MACRO_LIBS := $(SLICE_VIEWS_DIR)/acl_slice_SS.lib
export MACRO_LIBS_TT := $(SLICE_VIEWS_DIR)/acl_slice_TT.lib
export MACRO_LIBS_FF := $(SLICE_VIEWS_DIR)/acl_slice_FF.lib
export SLICE_GDS := build/acl_slice/6_final.gds

# Synthesis
synth: $(SYNTH_NETLIST)

$(OUTPUT_DIR)/.synth.digest: $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	@$(call digest,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(SETTINGS),$(SYNTH))

$(SYNTH_NETLIST): $(OUTPUT_DIR)/.synth.digest
	rm -f $@ $(REPORTS_DIR)/synth_* $(LOG_DIR)/1_synth.log
	$(call timed,$(LOG_DIR)/1_synth.log) $(SYNTH) 2>&1 | tee -a $(LOG_DIR)/1_synth.log

# Layout stages: stage, script, input
LAYOUT_INPUTS := flow/scripts/common.tcl flow/scripts/spares.tcl $(LAYOUT_HOOKS) $(SDC_FILE) $(SLICE_BUDGET_SDC) $(wildcard $(SLICE_INSERTION)) \
  $(MACRO_LEFS) $(MACRO_LIBS) $(SETTINGS)

define stage
$(OUTPUT_DIR)/.$(1).digest: $(3) FORCE
	@$$(call digest,$(3) $(2) $(4) $(LAYOUT_INPUTS),$$(LAYOUT))

$(OUTPUT_DIR)/$(1).odb: $(OUTPUT_DIR)/.$(1).digest
	rm -f $$@ $(LOG_DIR)/$(1).log
	$$(call timed,$(LOG_DIR)/$(1).log) $$(LAYOUT) -log $(LOG_DIR)/$(1).log $(2) > /dev/null
	test -f $$@
endef

floorplan: $(OUTPUT_DIR)/2_3_fences.odb
pdn: $(OUTPUT_DIR)/3_pdn.odb
global-place: $(OUTPUT_DIR)/4_1_global_place.odb
scan: $(OUTPUT_DIR)/4_2_scan_stitch.odb
place: $(OUTPUT_DIR)/4_place.odb
picture: $(OUTPUT_DIR)/4_place.png $(OUTPUT_DIR)/5_2_global_route.png

$(eval $(call stage,2_1_floorplan,flow/scripts/top_floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage,2_2_scan_swap,flow/scripts/scan_swap.tcl,$(OUTPUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_fences,flow/scripts/top_fences.tcl,$(OUTPUT_DIR)/2_2_scan_swap.odb))
$(eval $(call stage,3_pdn,flow/scripts/top_pdn.tcl,$(OUTPUT_DIR)/2_3_fences.odb))
$(eval $(call stage,4_1_global_place,flow/scripts/top_place.tcl,$(OUTPUT_DIR)/3_pdn.odb))
$(eval $(call stage,4_2_scan_stitch,flow/scripts/top_scan_stitch.tcl,$(OUTPUT_DIR)/4_1_global_place.odb))
$(eval $(call stage,4_place,flow/scripts/top_detail_place.tcl,$(OUTPUT_DIR)/4_2_scan_stitch.odb))

$(OUTPUT_DIR)/4_place.def: $(OUTPUT_DIR)/4_place.odb

# Clock tree, routing and the final layout, timed in all three corners
BUILT_INPUTS := flow/scripts/top_common.tcl $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)
cts: $(OUTPUT_DIR)/5_1_cts.odb
global-route: $(OUTPUT_DIR)/5_2_global_route.odb
route: $(OUTPUT_DIR)/5_3_route.odb
eco: $(OUTPUT_DIR)/5_4_eco.odb
final: $(OUTPUT_DIR)/6_final.gds $(OUTPUT_DIR)/6_final.png

$(eval $(call stage,5_1_cts,flow/scripts/top_cts.tcl,$(OUTPUT_DIR)/4_place.odb,$(BUILT_INPUTS) flow/scripts/scan_order.tcl))
$(eval $(call stage,5_2_global_route,flow/scripts/top_global_route.tcl,$(OUTPUT_DIR)/5_1_cts.odb,$(BUILT_INPUTS)))
$(eval $(call stage,5_3_route,flow/scripts/top_detail_route.tcl,$(OUTPUT_DIR)/5_2_global_route.odb,$(BUILT_INPUTS)))
$(eval $(call stage,5_4_eco,flow/scripts/top_route_eco.tcl,$(OUTPUT_DIR)/5_3_route.odb,$(BUILT_INPUTS)))
$(eval $(call stage,6_final,flow/scripts/top_final.tcl,$(OUTPUT_DIR)/5_4_eco.odb,$(BUILT_INPUTS)))

$(OUTPUT_DIR)/5_2_global_route.def: $(OUTPUT_DIR)/5_2_global_route.odb
$(OUTPUT_DIR)/6_final.def $(OUTPUT_DIR)/6_final.v $(OUTPUT_DIR)/6_final_SS.spef $(OUTPUT_DIR)/6_final_FF.spef: $(OUTPUT_DIR)/6_final.odb

# GDS, merged by KLayout from the final DEF, the slices' GDS and the kit's
# cell layouts
STREAM ?= $(PYTHON_EXE)

$(OUTPUT_DIR)/.gds.digest: $(OUTPUT_DIR)/6_final.def $(SLICE_GDS) FORCE
	@$(call digest,$< $(SLICE_GDS) flow/scripts/top_gds.py $(SETTINGS),$(STREAM))

$(OUTPUT_DIR)/6_final.gds: $(OUTPUT_DIR)/.gds.digest
	rm -f $@ $(LOG_DIR)/6_gds.log
	$(call timed,$(LOG_DIR)/6_gds.log) $(STREAM) flow/scripts/top_gds.py 2>&1 | tee -a $(LOG_DIR)/6_gds.log
	test -f $@

# Pictures, drawn by OpenROAD from the DEF
# The viewer rewrites its log when it ends, so the time goes to a file of its own.
define picture
$(OUTPUT_DIR)/.picture_$(1).digest: $(OUTPUT_DIR)/$(1).def FORCE
	@$$(call digest,$$< $(MACRO_LEFS) flow/scripts/top_picture.tcl,$$(VIEW))

$(OUTPUT_DIR)/$(1).png: $(OUTPUT_DIR)/.picture_$(1).digest
	rm -f $$@ $(OUTPUT_DIR)/$(1)_west.png $(LOG_DIR)/picture_$(1).log $(LOG_DIR)/picture_$(1).time
	PICTURE_STAGE=$(1) PICTURE_CONGESTION=$(if $(filter 5_2_global_route,$(1)),1,0) \
	  $$(call timed,$(LOG_DIR)/picture_$(1).time) \
	  $$(VIEW) -log $(LOG_DIR)/picture_$(1).log flow/scripts/top_picture.tcl > /dev/null
	test -f $$@ && test -f $(OUTPUT_DIR)/$(1)_west.png
endef

$(eval $(call picture,4_place))
$(eval $(call picture,5_2_global_route))
$(eval $(call picture,6_final))

# Hand-off views: the abstract, Liberty at each corner from the SDC without
# set_driving_cell, and the constraints of each mode at each corner as the
# timer reads them
HANDOFF_SDC := $(OUTPUT_DIR)/$(DESIGN)_views.sdc
HANDOFF_VIEWS := $(OUTPUT_DIR)/$(DESIGN).lef \
  $(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
SS_HANDOFF_LIBS := $(SS_LIBS) $(MACRO_LIBS)
TT_HANDOFF_LIBS := $(TT_LIBS) $(MACRO_LIBS_TT)
FF_HANDOFF_LIBS := $(FF_LIBS) $(MACRO_LIBS_FF)
# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's file, which holds the same values.
SS_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
TT_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
FF_SPEF := $(OUTPUT_DIR)/6_final_FF.spef
CHAIN_REPORT := $(OUTPUT_DIR)/$(DESIGN)_chains.txt
SLICE_CHAINS := build/acl_slice/acl_slice_chains.txt
HANDOFF_VIEWS += $(CHAIN_REPORT)
views: $(HANDOFF_VIEWS)

$(HANDOFF_SDC): $(SDC_FILE)
	grep -v '^ *set_driving_cell' $< > $@

# View: name, file, files read, settings of the session
define handoff
$(OUTPUT_DIR)/.view_$(1).digest: $(OUTPUT_DIR)/6_final.odb $(HANDOFF_SDC) FORCE
	@$$(call digest,$(OUTPUT_DIR)/6_final.odb $(3) $(HANDOFF_SDC) flow/scripts/top_views.tcl $(BUILT_INPUTS) $(LAYOUT_INPUTS),$$(LAYOUT) $(4))

$(2): $(OUTPUT_DIR)/.view_$(1).digest
	rm -f $$@ $(LOG_DIR)/view_$(1).log
	HANDOFF_VIEW=$(1) HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$(HANDOFF_SDC) $(4) $$(call timed,$(LOG_DIR)/view_$(1).log) \
	  $$(LAYOUT) -log $(LOG_DIR)/view_$(1).log flow/scripts/top_views.tcl > /dev/null
	test -f $$@
endef

$(eval $(call handoff,lef,$(OUTPUT_DIR)/$(DESIGN).lef,,))
$(foreach corner,SS TT FF,$(eval $(call handoff,$(corner),$(OUTPUT_DIR)/$(DESIGN)_$(corner).lib,$($(corner)_SPEF) $($(corner)_HANDOFF_LIBS), \
  HANDOFF_LIBS="$($(corner)_HANDOFF_LIBS)" HANDOFF_SPEF=$($(corner)_SPEF))))
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call handoff,$(mode)_$(corner), \
  $(OUTPUT_DIR)/$(DESIGN)_$(mode)_$(corner).sdc,$($(corner)_SPEF) $($(corner)_HANDOFF_LIBS), \
  SIGNOFF_MODE=$(mode) HANDOFF_LIBS="$($(corner)_HANDOFF_LIBS)" HANDOFF_SPEF=$($(corner)_SPEF)))))

# Chain report, from the final layout and the slice's own report
$(OUTPUT_DIR)/.chains.digest: $(OUTPUT_DIR)/6_final.odb $(SLICE_CHAINS) FORCE
	@$(call digest,$< $(SLICE_CHAINS) flow/scripts/chains.tcl $(LAYOUT_INPUTS),$(LAYOUT))

$(CHAIN_REPORT): $(OUTPUT_DIR)/.chains.digest
	rm -f $@ $(LOG_DIR)/chains.log
	CHAIN_REPORT=$@ SLICE_CHAINS=$(SLICE_CHAINS) $(LAYOUT) -log $(LOG_DIR)/chains.log flow/scripts/chains.tcl > /dev/null
	grep -qx pass $@

# A script of one's own in the top's settings: make -f flow/top.mk run SCRIPT=file
run:
	$(LAYOUT) $(SCRIPT)

clean:
	rm -rf $(OUTPUT_DIR) $(ABSTRACT_DIR)

FORCE:
