# Layout flow of one level, called with LEVEL=acl_slice or LEVEL=acl_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/asap7.mk

export THREADS
export OUTPUT_DIR := build/$(LEVEL)
export REPORTS_DIR := $(OUTPUT_DIR)/reports
LOG_DIR := $(OUTPUT_DIR)/logs
export SYNTH_NETLIST ?= $(OUTPUT_DIR)/1_synth.v
export SDC_HELPER_DIR := /opt/signoff

# Each stage reruns when the digest of its inputs changes, whatever the dates.
# The digest file is rewritten only then, so make sees a new date only then.
SETTINGS := flow/flow.mk flow/asap7.mk flow/$(LEVEL)/config.mk tools/tools.mk
digest = mkdir -p $(OUTPUT_DIR) $(REPORTS_DIR) $(LOG_DIR); \
  { cat $(1); echo '$(2)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Time and peak memory of each step go to the end of its log.
timed = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(LOG_DIR)/$(1).log

LAYOUT_SCRIPTS := flow/scripts/common.tcl flow/scripts/spares.tcl

.PHONY: all synth floorplan pdn place cts global_route route eco final views check picture congestion chains-faults run clean FORCE
all: place check picture congestion final views

synth: $(SYNTH_NETLIST)
floorplan: $(OUTPUT_DIR)/2_2_scan_swap.odb
pdn: $(OUTPUT_DIR)/3_pdn.odb
place: $(OUTPUT_DIR)/4_place.odb
cts: $(OUTPUT_DIR)/5_1_cts.odb
global_route: $(OUTPUT_DIR)/5_2_global_route.odb
route: $(OUTPUT_DIR)/5_3_route.odb
eco: $(OUTPUT_DIR)/5_4_eco.odb
final: $(OUTPUT_DIR)/6_final.gds $(OUTPUT_DIR)/6_final.sdc $(OUTPUT_DIR)/6_final.png
check: $(REPORTS_DIR)/check_floorplan.txt
picture: $(OUTPUT_DIR)/4_place.png
congestion: $(OUTPUT_DIR)/5_2_global_route.png

# Synthesis
$(OUTPUT_DIR)/.synth.digest: FORCE
	@$(call digest,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) $(SETTINGS),$(SYNTH))

$(OUTPUT_DIR)/1_synth.v: $(OUTPUT_DIR)/.synth.digest
	rm -f $@ $(REPORTS_DIR)/synth_* $(LOG_DIR)/1_synth.log
	$(call timed,1_synth) $(SYNTH) 2>&1 | tee -a $(LOG_DIR)/1_synth.log

# Layout stages: stage, script, input
define stage
$(OUTPUT_DIR)/.$(1).digest: $(3) FORCE
	@$$(call digest,$(3) $(2) $(4) $(LAYOUT_SCRIPTS) $(SDC_FILE) $(SETTINGS),$$(LAYOUT))

$(OUTPUT_DIR)/$(1).odb: $(OUTPUT_DIR)/.$(1).digest
	rm -f $$@ $(LOG_DIR)/$(1).log
	$$(call timed,$(1)) $$(LAYOUT) -log $(LOG_DIR)/$(1).log $(2) > /dev/null
	test -f $$@
endef

$(eval $(call stage,2_1_floorplan,flow/scripts/floorplan.tcl,$(SYNTH_NETLIST)))
$(eval $(call stage,2_2_scan_swap,flow/scripts/scan_swap.tcl,$(OUTPUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,3_pdn,flow/scripts/pdn.tcl,$(OUTPUT_DIR)/2_2_scan_swap.odb))
$(eval $(call stage,4_1_global_place,flow/scripts/place.tcl,$(OUTPUT_DIR)/3_pdn.odb))
$(eval $(call stage,4_2_scan_stitch,flow/scripts/scan_stitch.tcl,$(OUTPUT_DIR)/4_1_global_place.odb))
$(eval $(call stage,4_place,flow/scripts/detail_place.tcl,$(OUTPUT_DIR)/4_2_scan_stitch.odb))
$(eval $(call stage,5_1_cts,flow/scripts/cts.tcl,$(OUTPUT_DIR)/4_place.odb,flow/scripts/scan_order.tcl))
$(eval $(call stage,5_2_global_route,flow/scripts/global_route.tcl,$(OUTPUT_DIR)/5_1_cts.odb))
$(eval $(call stage,5_3_route,flow/scripts/detail_route.tcl,$(OUTPUT_DIR)/5_2_global_route.odb))
$(eval $(call stage,5_4_eco,flow/scripts/route_eco.tcl,$(OUTPUT_DIR)/5_3_route.odb))
$(eval $(call stage,6_final,flow/scripts/final.tcl,$(OUTPUT_DIR)/5_4_eco.odb))

$(OUTPUT_DIR)/4_place.def: $(OUTPUT_DIR)/4_place.odb
$(OUTPUT_DIR)/5_2_global_route.def: $(OUTPUT_DIR)/5_2_global_route.odb
$(OUTPUT_DIR)/6_final.def $(OUTPUT_DIR)/6_final.v $(OUTPUT_DIR)/6_final_SS.spef $(OUTPUT_DIR)/6_final_FF.spef: $(OUTPUT_DIR)/6_final.odb

# Pictures, drawn by OpenROAD from the DEF: stage, congestion map or not
define picture
$(OUTPUT_DIR)/.picture_$(1).digest: $(OUTPUT_DIR)/$(1).def FORCE
	@$$(call digest,$$< flow/scripts/picture.tcl,$$(VIEW) $(2))

$(OUTPUT_DIR)/$(1).png: $(OUTPUT_DIR)/.picture_$(1).digest
	rm -f $$@ $(LOG_DIR)/picture_$(1).log
	PICTURE_STAGE=$(1) PICTURE_CONGESTION=$(2) $$(call timed,picture_$(1)) \
	  $$(VIEW) -log $(LOG_DIR)/picture_$(1).log flow/scripts/picture.tcl > /dev/null
	test -f $$@
endef

$(eval $(call picture,4_place,0))
$(eval $(call picture,5_2_global_route,1))
$(eval $(call picture,6_final,0))

# GDS, merged by KLayout with the kit's cell layouts
STREAM ?= $(PYTHON_EXE)

$(OUTPUT_DIR)/.gds.digest: $(OUTPUT_DIR)/6_final.def FORCE
	@$(call digest,$< flow/scripts/gds.py $(SETTINGS),$(STREAM))

$(OUTPUT_DIR)/6_final.gds: $(OUTPUT_DIR)/.gds.digest
	rm -f $@ $(LOG_DIR)/6_gds.log
	$(call timed,6_gds) $(STREAM) flow/scripts/gds.py 2>&1 | tee -a $(LOG_DIR)/6_gds.log
	test -f $@

$(OUTPUT_DIR)/6_final.sdc: $(SDC_FILE)
	cp $< $@

# Hand-off views: the abstract, Liberty at each corner from the SDC without
# set_driving_cell, and the constraints of each mode at each corner as the
# timer reads them
HANDOFF_SDC := $(OUTPUT_DIR)/$(DESIGN)_views.sdc
HANDOFF_VIEWS := $(OUTPUT_DIR)/$(DESIGN).lef \
  $(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(OUTPUT_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
SS_LIBS := $(SLOW_LIBS)
TT_LIBS := $(TYPICAL_LIBS)
FF_LIBS := $(FAST_LIBS)
# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's file, which holds the same values.
SS_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
TT_SPEF := $(OUTPUT_DIR)/6_final_SS.spef
FF_SPEF := $(OUTPUT_DIR)/6_final_FF.spef
CHAIN_REPORT := $(OUTPUT_DIR)/$(DESIGN)_chains.txt
INSERTION_VIEW := $(OUTPUT_DIR)/$(DESIGN)_insertion.mk
HANDOFF_VIEWS += $(CHAIN_REPORT) $(INSERTION_VIEW)
views: $(HANDOFF_VIEWS)

$(HANDOFF_SDC): $(SDC_FILE)
	grep -v '^ *set_driving_cell' $< > $@

# View: name, file, parasitics read, settings of the session
define handoff
$(OUTPUT_DIR)/.view_$(1).digest: $(OUTPUT_DIR)/6_final.odb $(HANDOFF_SDC) FORCE
	@$$(call digest,$(OUTPUT_DIR)/6_final.odb $(3) $(SDC_FILE) $(HANDOFF_SDC) flow/scripts/views.tcl $(LAYOUT_SCRIPTS) $(SETTINGS),$$(LAYOUT) $(4))

$(2): $(OUTPUT_DIR)/.view_$(1).digest
	rm -f $$@ $(LOG_DIR)/view_$(1).log
	HANDOFF_VIEW=$(1) HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$(HANDOFF_SDC) $(4) $$(call timed,view_$(1)) \
	  $$(LAYOUT) -log $(LOG_DIR)/view_$(1).log flow/scripts/views.tcl > /dev/null
	test -f $$@
endef

$(eval $(call handoff,lef,$(OUTPUT_DIR)/$(DESIGN).lef,,))
$(foreach corner,SS TT FF,$(eval $(call handoff,$(corner),$(OUTPUT_DIR)/$(DESIGN)_$(corner).lib,$($(corner)_SPEF), \
  HANDOFF_LIBS="$($(corner)_LIBS)" HANDOFF_SPEF=$($(corner)_SPEF))))
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call handoff,$(mode)_$(corner), \
  $(OUTPUT_DIR)/$(DESIGN)_$(mode)_$(corner).sdc,$($(corner)_SPEF), \
  SIGNOFF_MODE=$(mode) HANDOFF_LIBS="$($(corner)_LIBS)" HANDOFF_SPEF=$($(corner)_SPEF)))))

# Chain report, from the final layout
$(OUTPUT_DIR)/.chains.digest: $(OUTPUT_DIR)/6_final.odb FORCE
	@$(call digest,$< flow/scripts/chains.tcl $(LAYOUT_SCRIPTS) $(SETTINGS),$(LAYOUT))

$(CHAIN_REPORT): $(OUTPUT_DIR)/.chains.digest
	rm -f $@ $(LOG_DIR)/chains.log
	CHAIN_REPORT=$@ $(LAYOUT) -log $(LOG_DIR)/chains.log flow/scripts/chains.tcl > /dev/null
	grep -qx pass $@

# Mean clock insertion of the registers at SS, which the top's budgets take
$(OUTPUT_DIR)/.insertion.digest: $(OUTPUT_DIR)/6_final.odb $(SS_SPEF) FORCE
	@$(call digest,$< $(SS_SPEF) flow/scripts/insertion.tcl $(SDC_FILE) $(LAYOUT_SCRIPTS) $(SETTINGS),$(LAYOUT))

$(INSERTION_VIEW): $(OUTPUT_DIR)/.insertion.digest
	rm -f $@ $(LOG_DIR)/insertion.log
	INSERTION_OUTPUT=$@ $(LAYOUT) -log $(LOG_DIR)/insertion.log flow/scripts/insertion.tcl > /dev/null
	test -f $@

# The chain report must fail on a broken chain.
chains-faults: $(OUTPUT_DIR)/6_final.odb
	rm -f $(OUTPUT_DIR)/chains_faults.txt
	if CHECK_FAULTS=tests/cases/chains_faults.tcl CHAIN_REPORT=$(OUTPUT_DIR)/chains_faults.txt \
	  $(LAYOUT) -log $(LOG_DIR)/chains_faults.log flow/scripts/chains.tcl > /dev/null; then \
	  echo "the chain report passed a broken chain"; exit 1; \
	fi
	grep '^FAIL chain .* scan inputs after net' $(OUTPUT_DIR)/chains_faults.txt
	$(if $(SCAN_LAST),grep '^FAIL chain 1 ends on renamed_data' $(OUTPUT_DIR)/chains_faults.txt)

# Floorplan and scan targets
$(OUTPUT_DIR)/.check.digest: $(OUTPUT_DIR)/4_place.odb FORCE
	@$(call digest,$< flow/check_floorplan.tcl $(SETTINGS),$(LAYOUT))

$(REPORTS_DIR)/check_floorplan.txt: $(OUTPUT_DIR)/.check.digest
	rm -f $@ $(REPORTS_DIR)/check_floorplan.failed.txt
	$(LAYOUT) -log $(LOG_DIR)/check_floorplan.log flow/check_floorplan.tcl > /dev/null

# A script of one's own in the level's settings: make ... run SCRIPT=file
run:
	$(LAYOUT) $(SCRIPT)

clean:
	rm -rf $(OUTPUT_DIR)

FORCE:
