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

LAYOUT_SCRIPTS := flow/scripts/common.tcl

.PHONY: all synth floorplan pdn place check picture run clean FORCE
all: place check picture

synth: $(SYNTH_NETLIST)
floorplan: $(OUTPUT_DIR)/2_2_scan_swap.odb
pdn: $(OUTPUT_DIR)/3_pdn.odb
place: $(OUTPUT_DIR)/4_place.odb
check: $(REPORTS_DIR)/check_floorplan.txt
picture: $(OUTPUT_DIR)/4_place.png

# Synthesis
$(OUTPUT_DIR)/.synth.digest: FORCE
	@$(call digest,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) $(SETTINGS),$(SYNTH))

$(OUTPUT_DIR)/1_synth.v: $(OUTPUT_DIR)/.synth.digest
	rm -f $@ $(REPORTS_DIR)/synth_* $(LOG_DIR)/1_synth.log
	$(call timed,1_synth) $(SYNTH) 2>&1 | tee -a $(LOG_DIR)/1_synth.log

# Layout stages: stage, script, input
define stage
$(OUTPUT_DIR)/.$(1).digest: $(3) FORCE
	@$$(call digest,$(3) $(2) $(LAYOUT_SCRIPTS) $(SDC_FILE) $(SETTINGS),$$(LAYOUT))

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

$(OUTPUT_DIR)/4_place.def: $(OUTPUT_DIR)/4_place.odb

# Picture, drawn by OpenROAD from the DEF
$(OUTPUT_DIR)/.picture.digest: $(OUTPUT_DIR)/4_place.def FORCE
	@$(call digest,$< flow/scripts/picture.tcl,$(VIEW))

$(OUTPUT_DIR)/4_place.png: $(OUTPUT_DIR)/.picture.digest
	rm -f $@ $(LOG_DIR)/picture.log
	$(call timed,picture) $(VIEW) -log $(LOG_DIR)/picture.log flow/scripts/picture.tcl > /dev/null
	test -f $@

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
