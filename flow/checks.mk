# Checks of the strip across both levels

CHECK_THREADS ?= 4

# The root Makefile includes this file for the targets below, which run it
# again on its own. The top's settings are exported, so they must stay out of
# the root, where they would leak into the slice's flow.
ifeq ($(CHECK_SETTINGS),)

.PHONY: check-flat check-bus-plan check-targets check-views check-faults check-cell-counts check-spares spares-faults budget-table power-report gate-enables hold-buffers \
  gate-placement gate-placement-faults enable-duty
check-flat check-bus-plan check-targets check-views check-faults check-cell-counts check-spares spares-faults budget-table power-report gate-enables hold-buffers \
  gate-placement gate-placement-faults enable-duty:
	$(MAKE) --no-print-directory -f flow/checks.mk CHECK_SETTINGS=1 \
	  LAYOUT_THREADS=$(CHECK_THREADS) $(patsubst check-%,%,$@)

else

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/acl_top/config.mk

# Either level may use any Vt flavour, so the checks read all three.
VT_LIST := RVT LVT SLVT
include flow/asap7.mk

OUT := build/flat
REPORTS ?= $(OUT)
LOGS = $(REPORTS)/logs
CASES := tests/cases
timed = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(1)

# The routed slice and its hand-off views
SLICE_DIR := build/acl_slice
export SLICE_NETLIST := $(SLICE_DIR)/6_final.v
export SLICE_DEF := $(SLICE_DIR)/6_final.def
export SLICE_LEF := $(SLICE_DIR)/acl_slice.lef
export SLICE_LIB := $(SLICE_DIR)/acl_slice_SS.lib
slice_spef = $(SLICE_DIR)/6_final_$(1).spef

# The top once routed, else its placement with wires estimated from it. The
# final DEF decides, so a routed top with a missing netlist or SPEF fails.
TOP_DIR ?= build/acl_top
ifneq ($(wildcard $(TOP_DIR)/6_final.def),)
export TOP_STAGE := routed
export TOP_PARASITICS := extracted
export TOP_DEF := $(TOP_DIR)/6_final.def
export TOP_NETLIST := $(TOP_DIR)/6_final.v
top_spef = $(TOP_DIR)/6_final_$(1).spef
else
export TOP_STAGE := placed
export TOP_PARASITICS := estimated
export TOP_DEF := $(TOP_DIR)/4_place.def
export TOP_NETLIST := $(OUT)/top/4_place.v
top_spef = $(OUT)/top/4_place.spef
endif

export SDC_FILE
export PHYSICAL_CELLS := $(TAP_CELL) $(FILL_CELLS)
export SLICE_INSTANCES STATION_INSTANCES
sram_libs = $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: flat bus-plan targets views faults flat-faults bus-plan-faults targets-faults views-faults \
  cell-counts power-report power-report-faults hold-buffers hold-buffers-faults insertion-faults

# Estimated top
$(OUT)/top/4_place.v $(OUT)/top/4_place.spef &: $(TOP_DEF) flow/checks/top_estimate.tcl
	mkdir -p $(OUT)/top $(LOGS)
	rm -f $(OUT)/top/4_place.v $(OUT)/top/4_place.spef
	TOP_SPEF=$(OUT)/top/4_place.spef \
	  $(LAYOUT) -log $(LOGS)/top_estimate.log flow/checks/top_estimate.tcl > /dev/null
	test -s $(OUT)/top/4_place.v && test -s $(OUT)/top/4_place.spef

# Flat timing, one mode and corner a session as sign-off times them. The
# slice insertion that the top's flow took must match flat timing's within
# the tolerance, in ps. The slice alone and flat timing differ by up to
# 1.2 ps, by the slew at the clock pin.
export SLICE_INSERTION_TOLERANCE := 2.0
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# The reports are no targets, so that a failed run keeps its report.
FLAT_TARGETS := $(addprefix flat-,$(FLAT_RUNS))
.PHONY: $(FLAT_TARGETS)

$(FLAT_TARGETS): flat-%: $(TOP_NETLIST) $(call top_spef,SS) $(call top_spef,FF)
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/flat_$*.txt $(LOGS)/flat_$*.log
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT=$(REPORTS)/flat_$*.txt \
	  FLAT_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*))) $(sram_libs)" \
	  TOP_SPEF=$(call top_spef,$(lastword $(subst _, ,$*))) SLICE_SPEF=$(call slice_spef,$(lastword $(subst _, ,$*))) \
	  $(call timed,$(LOGS)/flat_$*.log) $(LAYOUT) -log $(LOGS)/flat_$*.log flow/checks/flat_timing.tcl > /dev/null

# Every run goes ahead whatever failed before it, and the table shows them all.
flat:
	@mkdir -p $(LOGS); failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk flat-$$run > $(LOGS)/flat_$$run.make.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  if [ -f $(REPORTS)/flat_$$run.txt ]; then \
	    sed -n 's/^summary: //p' $(REPORTS)/flat_$$run.txt; \
	    grep '^FAIL' $(REPORTS)/flat_$$run.txt || true; \
	  else \
	    echo "$$run FAIL, no report"; tail -4 $(LOGS)/flat_$$run.make.log; \
	  fi; \
	done; \
	echo "top $(TOP_STAGE), parasitics $(TOP_PARASITICS), reports in $(REPORTS)/flat_*.txt"; \
	test $$failed -eq 0

# Spine bus plan, from the top's layout and its own timing
BUS_SPEF ?= $(call top_spef,SS)
bus-plan: $(call top_spef,SS)
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/bus_plan.txt $(REPORTS)/bus_plan.rst
	BUS_REPORT=$(REPORTS)/bus_plan.txt TOP_SPEF=$(BUS_SPEF) \
	  $(call timed,$(LOGS)/bus_plan.log) $(LAYOUT) -log $(LOGS)/bus_plan.log flow/checks/bus_plan.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/bus_plan.txt || tail $(LOGS)/bus_plan.log; exit $$status

# Floorplan, pin, layer and Vt targets of the strip
targets:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/top_targets.txt
	TARGET_REPORT=$(REPORTS)/top_targets.txt \
	  $(call timed,$(LOGS)/top_targets.log) $(LAYOUT) -log $(LOGS)/top_targets.log flow/checks/top_targets.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/top_targets.txt || tail $(LOGS)/top_targets.log; exit $$status

# Cells of each level by kind, after synthesis, placement and routing. The
# layout tool's databases cannot be read here, so the stages come from DEF.
COUNT_RUNS := acl_slice:1_synth acl_slice:4_place acl_slice:6_final acl_top:1_synth acl_top:4_place acl_top:6_final
COUNT_LEFS := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE_LEF)

cell-counts:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/cell_counts.txt
	for run in $(COUNT_RUNS); do \
	  level=$${run%%:*}; stage=$${run#*:}; \
	  COUNT_LEVEL=$$level COUNT_STAGE=$$stage COUNT_LEFS="$(COUNT_LEFS)" COUNT_REPORT=$(REPORTS)/cell_counts.txt \
	    $(VIEW) -log $(LOGS)/cell_counts_$${level}_$$stage.log flow/checks/cell_counts.tcl > /dev/null || exit 1; \
	done
	test $$(wc -l < $(REPORTS)/cell_counts.txt) -eq $(words $(COUNT_RUNS))
	cat $(REPORTS)/cell_counts.txt

# Spare cells of each level in its final layout against the list that its
# floorplan wrote. SPARE_STAGE=4_place judges a placed slice.
SPARE_STAGE ?= 6_final
SPARE_LEVELS := acl_slice acl_top
.PHONY: spares $(addprefix spares-,$(SPARE_LEVELS)) spares-faults
spares: $(addprefix spares-,$(SPARE_LEVELS))

$(addprefix spares-,$(SPARE_LEVELS)): spares-%:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/spares_$*.txt
	SPARE_DB=build/$*/$(SPARE_STAGE).odb SPARE_MANIFEST=build/$*/reports/spares.tsv SPARE_REPORT=$(REPORTS)/spares_$*.txt \
	  $(if $(filter acl_slice,$*),SPARE_NEAR_REGISTERS=) \
	  $(LAYOUT) -log $(LOGS)/spares_$*.log flow/checks/spares.tcl > /dev/null; \
	  status=$$?; cat $(REPORTS)/spares_$*.txt || tail $(LOGS)/spares_$*.log; exit $$status

# A slice with a spare moved, one resized, one removed, an output wired and
# an input taken off its tie
spares-faults:
	$(call fault_run,spares,spares-acl_slice,spares_acl_slice.txt)
	for item in count present place master inputs outputs; do \
	  grep -q "^FAIL $$item " $(FAULTS)/spares/spares_acl_slice.txt \
	    || { echo "the spare check missed: $$item"; exit 1; }; \
	done

# Enable timing of the slice's bank clock gates, setup at SS and hold at FF
GATE_CORNERS := SS FF
.PHONY: gate-enables $(addprefix gate-enables-,$(GATE_CORNERS))
gate-enables: $(addprefix gate-enables-,$(GATE_CORNERS))
	grep -h '^worst\|^FAIL' $(addprefix $(REPORTS)/gate_enables_,$(addsuffix .txt,$(GATE_CORNERS)))

$(addprefix gate-enables-,$(GATE_CORNERS)): gate-enables-%:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/gate_enables_$*.txt
	SIGNOFF_MODE=func GATE_CORNER=$* GATE_REPORT=$(REPORTS)/gate_enables_$*.txt \
	  GATE_LIBS="$(call corner_libs,$*) $(sram_libs)" SLICE_SPEF=$(call slice_spef,$*) \
	  $(call timed,$(LOGS)/gate_enables_$*.log) $(LAYOUT) -log $(LOGS)/gate_enables_$*.log flow/checks/gate_enables.tcl > /dev/null
	test -s $(REPORTS)/gate_enables_$*.txt

# The slice netlist with its bank gates renamed out of reach
gate-enables-faults:
	rm -rf $(FAULTS)/gate_enables
	mkdir -p $(FAULTS)/gate_enables
	sed 's/u_bank\.u_gate\./u_bank.u_moved./g' $(SLICE_NETLIST) > $(FAULTS)/gate_enables/acl_slice.v
	if $(MAKE) --no-print-directory -f flow/checks.mk SLICE_NETLIST=$(FAULTS)/gate_enables/acl_slice.v \
	  REPORTS=$(FAULTS)/gate_enables gate-enables-SS > $(FAULTS)/gate_enables/make.log 2>&1; then \
	  echo "gate_enables passed a slice without bank gates"; exit 1; \
	fi
	grep '^FAIL no bank clock gate found' $(FAULTS)/gate_enables/gate_enables_SS.txt
	if GATE_SETUP_REQUIRED=1000 $(MAKE) --no-print-directory -f flow/checks.mk \
	  REPORTS=$(FAULTS)/gate_enables/required gate-enables-SS > $(FAULTS)/gate_enables/required.log 2>&1; then \
	  echo "gate_enables passed enables 1000 ps short of their required slack"; exit 1; \
	fi
	grep -m2 '^FAIL gate clockgate.* enable slack setup' $(FAULTS)/gate_enables/required/gate_enables_SS.txt

# Clock gates of the slice beside the registers they clock. Only the gates
# that synthesis inserted are judged, on the distance from each to the
# centroid of its registers. The largest distance on the first layout with
# these gates was 14.1 um, for registers spread up to 45 um from their gate.
GATE_PLACEMENT_DB ?= $(SLICE_DIR)/6_final.odb
GATE_PLACEMENT_LIMIT_UM ?= 20
.PHONY: gate-placement gate-placement-faults

gate-placement:
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/gate_placement.txt
	PLACEMENT_DB=$(GATE_PLACEMENT_DB) PLACEMENT_LEFS="$(view_lefs_slice)" PLACEMENT_REPORT=$(REPORTS)/gate_placement.txt \
	  GATE_PLACEMENT_LIMIT_UM=$(GATE_PLACEMENT_LIMIT_UM) \
	  $(LAYOUT) -log $(LOGS)/gate_placement.log flow/checks/gate_placement.tcl > /dev/null || true
	test -s $(REPORTS)/gate_placement.txt || { tail $(LOGS)/gate_placement.log; exit 1; }
	grep '^inserted gates\|^instantiated gates\|^FAIL' $(REPORTS)/gate_placement.txt
	! grep -q '^FAIL' $(REPORTS)/gate_placement.txt

# A copy of the slice with one inserted gate moved to a far corner and one
# taken off its tree
gate-placement-faults:
	rm -rf $(FAULTS)/gate_placement
	mkdir -p $(FAULTS)/gate_placement
	PLACEMENT_DB=$(GATE_PLACEMENT_DB) FAULT_DB=$(FAULTS)/gate_placement/6_final.odb \
	  $(LAYOUT) -log $(FAULTS)/gate_placement/faults.log flow/checks/gate_placement_faults.tcl > /dev/null
	if $(MAKE) --no-print-directory -f flow/checks.mk GATE_PLACEMENT_DB=$(FAULTS)/gate_placement/6_final.odb \
	  REPORTS=$(FAULTS)/gate_placement gate-placement > $(FAULTS)/gate_placement/make.log 2>&1; then \
	  echo "gate_placement passed a slice with misplaced gates"; exit 1; \
	fi
	grep '^FAIL' $(FAULTS)/gate_placement/gate_placement.txt
	grep -q '^FAIL gate clockgate\$$_1 is [0-9.]* um from the centroid' $(FAULTS)/gate_placement/gate_placement.txt
	grep -q '^FAIL gate clockgate\$$_2 clocks no register' $(FAULTS)/gate_placement/gate_placement.txt

# Power of each level by group and unit, from the sign-off runs' own figures
POWER := build/power
SIGNOFF_RUNS := build/signoff
power_inputs = --level $(1) --report $(SIGNOFF_RUNS)/$(1)/report.json --tsv $(SIGNOFF_RUNS)/$(1)/power/instances.tsv \
  --netlist build/$(1)/6_final.v --limits signoff/$(1).limits.toml \
  --activity $(SIGNOFF_RUNS)/$(1)/activity/activity.tcl --blocks $(SIGNOFF_RUNS)

power-report:
	mkdir -p $(POWER)
	status=0; \
	for level in acl_slice acl_top; do \
	  python3 flow/checks/power_report.py $(call power_inputs,$$level) --output $(POWER)/$$level.txt || status=1; \
	done; \
	exit $$status

# Load-enable duty of the registers that take every clock edge, counted on
# each level's workload run of the RTL by the modules that
# flow/checks/enable_duty.sv binds into it. The run follows the sign-off's
# activity run (seed 1, 1 ns clk). DUTY_RELEASE names a tag whose tree is
# unpacked into DUTY_OUT and run in place of DUTY_SRC. The binds name the
# visit control's signals of releases 1.4.1 and 1.5, so the run takes the 1.5
# tree unless told otherwise.
DUTY_OUT ?= build/duty
DUTY_RELEASE ?= v1.5
DUTY_RELEASE_DIR = $(abspath $(DUTY_OUT))/$(DUTY_RELEASE)
DUTY_SRC ?= $(if $(DUTY_RELEASE),$(DUTY_RELEASE_DIR),$(CURDIR))
DUTY_TREE ?= $(or $(DUTY_RELEASE),work)
DUTY_BIND ?= $(CURDIR)/flow/checks/enable_duty.sv
DUTY_TIME_LIMIT ?= 300
DUTY_LEVELS := acl_slice acl_top
duty_run = $(abspath $(DUTY_OUT))/build/$(DUTY_TREE)_$(1)

# The clock gate runs on the proofs' latch model, because the kit's model
# needs the delayed nets of its timing checks. The ties take the kit's own.
VERILATOR ?= verilator
DUTY_MODELS := tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv tests/mutants/clock_gate_model.sv \
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DUTY_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --cc --main --exe --build -j $(CHECK_THREADS) -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 --prefix Vbench -o bench
duty_files = python3 -c "import json; design = json.load(open('designs/$(1).json')); \
  print(' '.join(design['files'] + design['bench']['files']))"

.PHONY: enable-duty enable-duty-tree $(addprefix enable-duty-,$(DUTY_LEVELS))
enable-duty: $(addprefix enable-duty-,$(DUTY_LEVELS))

# A tag is unpacked with git archive rather than checked out as a worktree,
# which would add to the checkout's own list of worktrees.
enable-duty-tree:
ifneq ($(DUTY_RELEASE),)
	rm -rf $(DUTY_RELEASE_DIR)
	mkdir -p $(DUTY_RELEASE_DIR)
	git archive $(DUTY_RELEASE) | tar -x -C $(DUTY_RELEASE_DIR)
endif

$(addprefix enable-duty-,$(DUTY_LEVELS)): enable-duty-%: enable-duty-tree
	rm -rf $(call duty_run,$*) $(DUTY_OUT)/$(DUTY_TREE)_$*.txt
	mkdir -p $(call duty_run,$*)
	{ echo "source: $(DUTY_SRC)"; \
	  if [ -n "$(DUTY_RELEASE)" ]; then \
	    echo "tag $(DUTY_RELEASE) at $$(git rev-parse --short $(DUTY_RELEASE)^{commit}), unpacked by git archive"; \
	  else \
	    echo "commit $$(git -C $(DUTY_SRC) rev-parse --short HEAD), RTL changes in the work tree:"; \
	    git -C $(DUTY_SRC) diff --stat -- rtl | grep . || echo " none"; \
	  fi; } > $(call duty_run,$*)/source.txt
	cd $(DUTY_SRC) && $(VERILATOR) $(DUTY_FLAGS) --Mdir $(call duty_run,$*)/obj --top-module $*_tb \
	  $(DUTY_MODELS) $$($(call duty_files,$*)) $(DUTY_BIND) > $(call duty_run,$*)/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(call duty_run,$*)/build.log; exit 1; }
	cd $(DUTY_SRC) && timeout $(DUTY_TIME_LIMIT) $(call duty_run,$*)/obj/bench +verilator+seed+1 +test=workload \
	  +period_ns=1 > $(call duty_run,$*)/run.log 2>&1; \
	  status=$$?; \
	  python3 $(CURDIR)/flow/checks/enable_duty.py --level $* --tree $(DUTY_TREE) --rtl $(DUTY_SRC)/rtl \
	    --log $(call duty_run,$*)/run.log --source $(call duty_run,$*)/source.txt \
	    --output $(abspath $(DUTY_OUT))/$(DUTY_TREE)_$*.txt || status=1; \
	  exit $$status

# Hold buffers of each level by what they serve, with the power of each from
# a sign-off run of the level (HOLD_POWER names the folder that holds them)
HOLD_BUILD ?= build
HOLD_POWER ?= $(SIGNOFF_RUNS)
HOLD_OUT ?= $(POWER)
hold_inputs = --level $(1) --netlist $(HOLD_BUILD)/$(1)/6_final.v $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
  --tsv $(2)/$(1)/power/instances.tsv --label "$(HOLD_LABEL)"

hold-buffers:
	mkdir -p $(HOLD_OUT)
	status=0; \
	for level in acl_slice acl_top; do \
	  python3 flow/checks/hold_buffers.py $(call hold_inputs,$$level,$(HOLD_POWER)) \
	    --output $(HOLD_OUT)/hold_buffers_$$level.txt --list $(HOLD_OUT)/hold_buffers_$$level.tsv || status=1; \
	done; \
	exit $$status

# A power table without the row of one hold buffer must fail.
hold-buffers-faults:
	rm -rf $(FAULTS)/hold_buffers
	mkdir -p $(FAULTS)/hold_buffers/acl_slice/power
	sed -f $(CASES)/hold_buffers_faults.sed $(HOLD_POWER)/acl_slice/power/instances.tsv \
	  > $(FAULTS)/hold_buffers/acl_slice/power/instances.tsv
	if python3 flow/checks/hold_buffers.py $(call hold_inputs,acl_slice,$(FAULTS)/hold_buffers) \
	  --output $(FAULTS)/hold_buffers/hold_buffers_acl_slice.txt > /dev/null; then \
	  echo "the hold buffer table passed a power table with a row missing"; exit 1; \
	fi
	grep '^FAIL .*no row in the power table' $(FAULTS)/hold_buffers/hold_buffers_acl_slice.txt

# Written SDC of each mode against the committed one, at each level, mode and
# sign-off corner, on the final layout. The written SDC keeps one reference
# register for all corners, where a session of one corner picks its own, so
# a port's slack may move by the gap between the two registers' clock
# arrivals. That gap reached 6.8 ps on the top's pclk ports.
VIEW_TOLERANCE := 10.0
VIEW_CASES := $(foreach level,slice top,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
VIEW_TARGETS := $(addprefix views-,$(VIEW_CASES))
.PHONY: $(VIEW_TARGETS)
view_dir_slice := $(SLICE_DIR)
view_dir_top := $(TOP_DIR)
view_lefs_slice := $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
view_lefs_top := $(SLICE_LEF)
view_libs_slice = $(call corner_libs,$(1)) $(sram_libs)
view_libs_top = $(call corner_libs,$(1)) $(SLICE_DIR)/acl_slice_$(1).lib

# view_timing: level, mode, corner, constraints, report
define view_timing
	SIGNOFF_MODE=$(2) VIEW_SDC=$(4) VIEW_REPORT=$(5) VIEW_DB=$(view_dir_$(1))/6_final.odb \
	  VIEW_SPEF=$(view_dir_$(1))/6_final_$(3).spef VIEW_LEFS="$(view_lefs_$(1))" VIEW_LIBS="$(call view_libs_$(1),$(3))" \
	  $(LAYOUT) -log $(5:.txt=.log) flow/checks/views_sdc.tcl > /dev/null
	test -s $(5)
endef

$(VIEW_TARGETS): views-%:
	mkdir -p $(REPORTS)/views
	rm -f $(REPORTS)/views/$*_*
	$(eval level := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	$(call view_timing,$(level),$(mode),$(corner),constraints/acl_$(level).sdc,$(REPORTS)/views/$*_committed.txt)
	$(call view_timing,$(level),$(mode),$(corner),$(or $(VIEW_SDC),$(view_dir_$(level))/acl_$(level)_$(mode)_$(corner).sdc),$(REPORTS)/views/$*_written.txt)
	python3 flow/checks/views_sdc_compare.py --name $* --tolerance $(VIEW_TOLERANCE) \
	  --committed $(REPORTS)/views/$*_committed.txt --written $(REPORTS)/views/$*_written.txt

# Every case runs whatever failed before it.
views:
	@mkdir -p $(LOGS); failed=0; \
	for case in $(VIEW_CASES); do \
	  $(MAKE) --no-print-directory -f flow/checks.mk views-$$case > $(LOGS)/views_$$case.make.log 2>&1 \
	    || { failed=$$((failed + 1)); echo "FAIL $$case"; }; \
	  grep -h '^pass\|^FAIL\|^  ' $(LOGS)/views_$$case.make.log || tail -4 $(LOGS)/views_$$case.make.log; \
	done; \
	test $$failed -eq 0

# Slice port budgets by pin group, in the slice alone and in flat timing. The
# scan groups are timed in shift mode, the others in functional mode.
BUDGETS := $(OUT)/budgets
LAYOUT_NAME ?= this build
BUDGET_CASES := $(foreach scope,slice flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(scope)_$(mode)_$(corner))))
BUDGET_TARGETS := $(addprefix budgets-,$(BUDGET_CASES))
.PHONY: budget-table $(BUDGET_TARGETS)
budget_sdc_slice := constraints/acl_slice.sdc
budget_sdc_flat := $(SDC_FILE)

$(BUDGET_TARGETS): budgets-%: $(TOP_NETLIST) $(call top_spef,SS) $(call top_spef,FF)
	mkdir -p $(BUDGETS) $(LOGS)
	rm -f $(BUDGETS)/$*.txt
	$(eval scope := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	BUDGET_SCOPE=$(scope) SIGNOFF_MODE=$(mode) BUDGET_CORNER=$(corner) BUDGET_REPORT=$(BUDGETS)/$*.txt \
	  BUDGET_SDC=$(budget_sdc_$(scope)) BUDGET_LIBS="$(call corner_libs,$(corner)) $(sram_libs)" \
	  TOP_SPEF=$(call top_spef,$(corner)) SLICE_SPEF=$(call slice_spef,$(corner)) \
	  $(call timed,$(LOGS)/budgets_$*.log) $(LAYOUT) -log $(LOGS)/budgets_$*.log flow/checks/slice_budgets.tcl > /dev/null
	test -s $(BUDGETS)/$*.txt

budget-table: $(BUDGET_TARGETS)
	python3 flow/checks/budget_table.py --reports $(BUDGETS) --sdc $(SLICE_DIR)/acl_slice_func_SS.sdc \
	  --shift-sdc $(SLICE_DIR)/acl_slice_shift_SS.sdc \
	  --layout "$(LAYOUT_NAME), top $(TOP_STAGE)"

# Each check must fail on its bad input, and for the faults that it lays on.
# fault_run: name of the check and its faults file, make target, report
FAULTS := $(OUT)/faults
define fault_run
	rm -rf $(FAULTS)/$(1)
	mkdir -p $(FAULTS)/$(1)
	if CHECK_FAULTS=$(CASES)/$(1)_faults.tcl $(MAKE) --no-print-directory -f flow/checks.mk \
	  REPORTS=$(FAULTS)/$(1) $(2) > $(FAULTS)/$(1)/make.log 2>&1; then \
	  echo "$(1) passed a design with faults"; exit 1; \
	fi
	test -f $(FAULTS)/$(1)/$(3) || { tail $(FAULTS)/$(1)/make.log; exit 1; }
	grep '^FAIL' $(FAULTS)/$(1)/$(3)
endef

faults: flat-faults bus-plan-faults targets-faults views-faults power-report-faults budget-faults gate-enables-faults spares-faults \
  hold-buffers-faults insertion-faults gate-placement-faults mutant-match-faults

# Survivors of a mutant draw matched by change and place with an earlier draw
# must fail where a mutant caught before now survives.
.PHONY: mutant-match-faults
mutant-match-faults:
	mkdir -p $(FAULTS)/mutant_match
	if python3 flow/checks/mutant_match.py --now $(CASES)/mutant_match_now.csv \
	  --before $(CASES)/mutant_match_before.csv > $(FAULTS)/mutant_match/report.txt; then \
	  echo "mutant_match passed a survivor that was caught before"; exit 1; \
	fi
	grep 'CAUGHT BEFORE' $(FAULTS)/mutant_match/report.txt

flat-faults: $(TOP_NETLIST) $(call top_spef,SS)
	$(call fault_run,flat_timing,flat-func_SS,flat_func_SS.txt)
	grep -q '^FAIL setup slack' $(FAULTS)/flat_timing/flat_func_SS.txt
	grep -q '^FAIL untimed endpoints' $(FAULTS)/flat_timing/flat_func_SS.txt

# Constants of release 1.3, which no longer fit the slice, must fail.
insertion-faults: $(TOP_NETLIST) $(call top_spef,SS)
	rm -rf $(FAULTS)/insertion
	mkdir -p $(FAULTS)/insertion
	if $(MAKE) --no-print-directory -f flow/checks.mk REPORTS=$(FAULTS)/insertion \
	  SLICE_INSERTION_EARLY=265.3 SLICE_INSERTION_LATE=314.2 flat-func_SS > $(FAULTS)/insertion/make.log 2>&1; then \
	  echo "flat timing passed a stale slice insertion"; exit 1; \
	fi
	grep '^FAIL slice insertion stale' $(FAULTS)/insertion/flat_func_SS.txt

bus-plan-faults: $(call top_spef,SS)
	$(call fault_run,bus_plan,bus-plan,bus_plan.txt)
	grep -q '^FAIL .*non-positive slack' $(FAULTS)/bus_plan/bus_plan.txt
	grep -q '^FAIL .*no registers of' $(FAULTS)/bus_plan/bus_plan.txt
	grep -q '^FAIL unread wire line' $(FAULTS)/bus_plan/bus_plan.txt
	rm -rf $(FAULTS)/bus_plan_input
	mkdir -p $(FAULTS)/bus_plan_input
	if $(MAKE) --no-print-directory -f flow/checks.mk REPORTS=$(FAULTS)/bus_plan_input \
	  BUS_SPEF=$(FAULTS)/bus_plan_input/missing.spef bus-plan > $(FAULTS)/bus_plan_input/make.log 2>&1; then \
	  echo "bus_plan passed without parasitics"; exit 1; \
	fi
	grep '^FAIL input missing' $(FAULTS)/bus_plan_input/bus_plan.txt

# A written SDC with one key bit's budget widened and scan_en left free
views-faults:
	rm -rf $(FAULTS)/views
	mkdir -p $(FAULTS)/views
	sed -f $(CASES)/views_sdc_faults.sed $(SLICE_DIR)/acl_slice_func_SS.sdc > $(FAULTS)/views/acl_slice_func_SS.sdc
	if $(MAKE) --no-print-directory -f flow/checks.mk REPORTS=$(FAULTS)/views VIEW_SDC=$(FAULTS)/views/acl_slice_func_SS.sdc \
	  views-slice_func_SS > $(FAULTS)/views/make.log 2>&1; then \
	  echo "views passed a written SDC with faults"; exit 1; \
	fi
	grep '^FAIL' $(FAULTS)/views/make.log
	grep -q 'port key_data\[7\] setup' $(FAULTS)/views/make.log
	grep -q 'port scan_en setup' $(FAULTS)/views/make.log

targets-faults:
	$(call fault_run,top_targets,targets,top_targets.txt)
	for item in pins orientation channels; do \
	  grep -q "^FAIL $$item " $(FAULTS)/top_targets/top_targets.txt \
	    || { echo "the target checks missed: $$item"; exit 1; }; \
	done

# The budget reports of the last budget table, with the key group's use over
# its budget and the result group's setup slack below zero
budget-faults:
	test -s $(BUDGETS)/flat_func_SS.txt -a -s $(BUDGETS)/slice_func_SS.txt
	rm -rf $(FAULTS)/budgets
	mkdir -p $(FAULTS)/budgets
	cp $(BUDGETS)/*.txt $(FAULTS)/budgets/
	sed -f $(CASES)/budget_faults.sed $(BUDGETS)/flat_func_SS.txt > $(FAULTS)/budgets/flat_func_SS.txt
	sed -f $(CASES)/budget_faults.sed $(BUDGETS)/slice_func_SS.txt > $(FAULTS)/budgets/slice_func_SS.txt
	if python3 flow/checks/budget_table.py --reports $(FAULTS)/budgets --sdc $(SLICE_DIR)/acl_slice_func_SS.sdc \
	  --shift-sdc $(SLICE_DIR)/acl_slice_shift_SS.sdc --layout faults > $(FAULTS)/budgets/table.txt 2>&1; then \
	  echo "budget_table passed reports with faults"; exit 1; \
	fi
	grep '^FAIL' $(FAULTS)/budgets/table.txt
	grep -q '^FAIL key_\* input: the top uses 999.0 ps of 450' $(FAULTS)/budgets/table.txt
	grep -q '^FAIL res_\* output: slice setup slack -5.0 ps' $(FAULTS)/budgets/table.txt

# The slice's power table with faults, then without its sign-off report
power-report-faults:
	rm -rf $(FAULTS)/power_report
	mkdir -p $(FAULTS)/power_report
	sed -f $(CASES)/power_report_faults.sed $(SIGNOFF_RUNS)/acl_slice/power/instances.tsv \
	  > $(FAULTS)/power_report/instances.tsv
	if python3 flow/checks/power_report.py $(call power_inputs,acl_slice) --tsv $(FAULTS)/power_report/instances.tsv \
	  --output $(FAULTS)/power_report/acl_slice.txt > $(FAULTS)/power_report/run.log 2>&1; then \
	  echo "power_report passed a power table with faults"; exit 1; \
	fi
	grep '^FAIL' $(FAULTS)/power_report/acl_slice.txt
	grep -q '^FAIL tsv line [0-9]*: power of .*head_token\[41\].* is not a number' $(FAULTS)/power_report/acl_slice.txt
	grep -q '^FAIL tsv line [0-9]*: 5 columns' $(FAULTS)/power_report/acl_slice.txt
	grep -q '^FAIL 1 tsv instances not in the netlist, such as hold[0-9]*_moved' $(FAULTS)/power_report/acl_slice.txt
	grep -q '^FAIL total .* is not the sign-off power' $(FAULTS)/power_report/acl_slice.txt
	if python3 flow/checks/power_report.py $(call power_inputs,acl_slice) --report $(FAULTS)/power_report/missing.json \
	  --output $(FAULTS)/power_report/missing.txt > $(FAULTS)/power_report/missing.log 2>&1; then \
	  echo "power_report passed without a sign-off report"; exit 1; \
	fi
	grep '^FAIL input missing' $(FAULTS)/power_report/missing.txt

endif
