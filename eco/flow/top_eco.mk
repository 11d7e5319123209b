# Metal-only ECO of the strip top level on the routed base layout
# The base is built by flow/top.mk into build/acl_top and is never changed
# here. The ECO's netlist, layout and hand-off views go to build/acl_top_eco.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL := acl_top
include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/asap7.mk

export THREADS
BASE_DIR := build/$(LEVEL)
export OUTPUT_DIR := build/$(LEVEL)_eco
export REPORTS_DIR := $(OUTPUT_DIR)/reports
LOG_DIR := $(OUTPUT_DIR)/logs
export SDC_HELPER_DIR := /opt/signoff

SETTINGS := flow/top_eco.mk flow/asap7.mk flow/$(LEVEL)/config.mk tools/tools.mk
digest = mkdir -p $(dir $@) $(REPORTS_DIR) $(LOG_DIR); \
  { cat $(1); echo '$(2)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
timed = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(1)

.PHONY: all synth layout gds picture views FORCE
all: synth layout gds picture views

export MACRO_LEFS := build/acl_slice/acl_slice.lef
export MACRO_LIBS := build/acl_slice/acl_slice_SS.lib
export MACRO_LIBS_TT := build/acl_slice/acl_slice_TT.lib
export MACRO_LIBS_FF := build/acl_slice/acl_slice_FF.lib
export SLICE_GDS := build/acl_slice/6_final.gds

# Synthesis of the changed RTL
# The patched sources are a copy made by make eco-sources. This netlist is
# the reference of the ECO's equivalence check and is never laid out.
ECO_SOURCE := build/eco/source
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
export SYNTH_NETLIST := $(OUTPUT_DIR)/1_synth.v
synth: $(SYNTH_NETLIST)

$(OUTPUT_DIR)/.synth.digest: $(ECO_RTL) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	@$(call digest,$(ECO_RTL) $(SYNTH_SCRIPT) $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(SETTINGS),$(SYNTH))

$(SYNTH_NETLIST): $(OUTPUT_DIR)/.synth.digest
	rm -f $@ $(REPORTS_DIR)/synth_* $(LOG_DIR)/1_synth.log
	RTL_FILES="$(ECO_RTL)" $(call timed,$(LOG_DIR)/1_synth.log) $(SYNTH) 2>&1 | tee -a $(LOG_DIR)/1_synth.log

# The ECO on the routed base
export ECO_START := $(BASE_DIR)/6_final.odb
layout: $(OUTPUT_DIR)/6_final.odb

$(OUTPUT_DIR)/.6_final.digest: $(ECO_START) FORCE
	@$(call digest,$(ECO_START) flow/scripts/top_metal_eco.tcl flow/scripts/top_common.tcl flow/scripts/common.tcl \
	  $(LAYOUT_HOOKS) $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF) $(SETTINGS),$(LAYOUT))

$(OUTPUT_DIR)/6_final.odb: $(OUTPUT_DIR)/.6_final.digest
	rm -f $@ $(LOG_DIR)/6_final.log
	$(call timed,$(LOG_DIR)/6_final.log) $(LAYOUT) -log $(LOG_DIR)/6_final.log flow/scripts/top_metal_eco.tcl > /dev/null
	test -f $@

$(OUTPUT_DIR)/6_final.def $(OUTPUT_DIR)/6_final.v $(OUTPUT_DIR)/6_final_SS.spef $(OUTPUT_DIR)/6_final_FF.spef: $(OUTPUT_DIR)/6_final.odb

# GDS, merged as the base's
STREAM ?= $(PYTHON_EXE)
gds: $(OUTPUT_DIR)/6_final.gds

$(OUTPUT_DIR)/.gds.digest: $(OUTPUT_DIR)/6_final.def $(SLICE_GDS) FORCE
	@$(call digest,$< $(SLICE_GDS) flow/scripts/top_gds.py $(SETTINGS),$(STREAM))

$(OUTPUT_DIR)/6_final.gds: $(OUTPUT_DIR)/.gds.digest
	rm -f $@ $(LOG_DIR)/6_gds.log
	$(call timed,$(LOG_DIR)/6_gds.log) $(STREAM) flow/scripts/top_gds.py 2>&1 | tee -a $(LOG_DIR)/6_gds.log
	test -f $@

# Picture
picture: $(OUTPUT_DIR)/6_final.png

$(OUTPUT_DIR)/.picture_6_final.digest: $(OUTPUT_DIR)/6_final.def FORCE
	@$(call digest,$< $(MACRO_LEFS) flow/scripts/top_picture.tcl,$(VIEW))

$(OUTPUT_DIR)/6_final.png: $(OUTPUT_DIR)/.picture_6_final.digest
	rm -f $@ $(OUTPUT_DIR)/6_final_west.png $(LOG_DIR)/picture_6_final.log $(LOG_DIR)/picture_6_final.time
	PICTURE_STAGE=6_final PICTURE_CONGESTION=0 $(call timed,$(LOG_DIR)/picture_6_final.time) \
	  $(VIEW) -log $(LOG_DIR)/picture_6_final.log flow/scripts/top_picture.tcl > /dev/null
	test -f $@ && test -f $(OUTPUT_DIR)/6_final_west.png

# Hand-off views, written as the base's, one corner a session
SS_LIBS := $(SLOW_LIBS)
TT_LIBS := $(strip $(call corner_libs,TT))
FF_LIBS := $(strip $(call corner_libs,FF))
HANDOFF_SDC := $(OUTPUT_DIR)/$(DESIGN)_views.sdc
HANDOFF_VIEWS := $(OUTPUT_DIR)/$(DESIGN).lef $(OUTPUT_DIR)/6_final.sdc \
  $(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
SS_HANDOFF_LIBS := $(SS_LIBS) $(MACRO_LIBS)
TT_HANDOFF_LIBS := $(TT_LIBS) $(MACRO_LIBS_TT)
FF_HANDOFF_LIBS := $(FF_LIBS) $(MACRO_LIBS_FF)
SS_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
TT_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
FF_SPEF := $(OUTPUT_DIR)/6_final_FF.spef
views: $(HANDOFF_VIEWS)

$(HANDOFF_SDC): $(SDC_FILE)
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(OUTPUT_DIR)/6_final.sdc: $(SDC_FILE)
	mkdir -p $(dir $@)
	cp $< $@

define handoff
$(OUTPUT_DIR)/.view_$(1).digest: $(OUTPUT_DIR)/6_final.odb $(HANDOFF_SDC) FORCE
	@$$(call digest,$(OUTPUT_DIR)/6_final.odb $(3) $(HANDOFF_SDC) flow/scripts/top_views.tcl $(SETTINGS),$$(LAYOUT) $(4))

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

FORCE:
