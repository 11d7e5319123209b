# Scan shift and four-state reset checks of the RTL and the netlists

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/netsim.mk

OUT := build/netsim
TIME_LIMIT := 1800

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
SRAM_MODELS := tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv
CHECK := python3 tests/netsim/check_result.py

# The final netlist of a level once it exists, else one written from its placement
SLICE_SOURCE ?= $(firstword $(wildcard build/acl_slice/6_final.v) $(OUT)/acl_slice/4_place.v)
TOP_SOURCE ?= $(firstword $(wildcard build/acl_top/6_final.v) $(OUT)/acl_top/4_place.v)

# Run folders, and a netlist edit that a fault run applies to both levels
SLICE_RUN ?= $(OUT)/slice
TOP_RUN ?= $(OUT)/top
NETLIST_EDIT ?=

.PHONY: all scan-slice scan-top reset-slice-rtl reset-slice reset-top-rtl reset-top faults clean \
  probes probe-slice-rtl probe-slice probe-top-rtl probe-top probe-faults gate-enable-faults
all: scan-slice reset-slice-rtl reset-slice scan-top reset-top-rtl reset-top

scan-slice: $(SLICE_RUN)/scan.pass
scan-top: $(TOP_RUN)/scan.pass
reset-slice-rtl: $(OUT)/slice_rtl/reset.pass
reset-slice: $(SLICE_RUN)/reset.pass
reset-top-rtl: $(OUT)/top_rtl/reset.pass
reset-top: $(TOP_RUN)/reset.pass

# Simulation: log, then exit status, which the check reads
simulate = timeout $(TIME_LIMIT) $(NETSIM) $(1) > $(2).log 2>&1; echo $$? > $(2).status

# Netlist of a placement
$(OUT)/%/4_place.v: build/%/4_place.odb tests/netsim/write_netlist.tcl
	mkdir -p $(@D)
	rm -f $@
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(NETLIST_WRITER) $(call netlist_log,$(@D)/write_netlist.log) \
	  tests/netsim/write_netlist.tcl > /dev/null
	test -s $@

# Simulation netlist. Low-Vt cells run on the regular-Vt models, which have
# the same functions, because the kit ships models of one flavour only.
define sim_netlist
$(1): $(2) $(NETLIST_EDIT)
	mkdir -p $$(@D)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	sed -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $(if $(NETLIST_EDIT),-f $(NETLIST_EDIT)) $$< > $$@
endef
$(eval $(call sim_netlist,$(SLICE_RUN)/acl_slice.v,$(SLICE_SOURCE)))
$(eval $(call sim_netlist,$(TOP_RUN)/acl_top.v,$(TOP_SOURCE)))
$(eval $(call sim_netlist,$(TOP_RUN)/acl_slice.v,$(SLICE_SOURCE)))

GATE_FILES = $(SRAM_MODELS) $(call netsim_library,$(CELL_MODELS)) $(NETSIM_GATE_LEVEL)
SCAN_FILES := tests/netsim/scan_shift_tb.sv tests/netsim/scan_chains.py tests/netsim/check_result.py

# Scan shift, slice
$(SLICE_RUN)/scan.pass: $(SLICE_RUN)/acl_slice.v $(SCAN_FILES)
	rm -f $@
	python3 tests/netsim/scan_chains.py --top acl_slice --config $(@D)/scan_config.svh \
	  --gates $(@D)/scan_gates.svh --report $(@D)/chains.txt $<
	$(call simulate,$(call netsim_include,$(@D)) tests/netsim/scan_shift_tb.sv $< $(GATE_FILES) \
	  $(call netsim_top,scan_shift_tb),$(@D)/scan)
	$(CHECK) scan --name acl_slice --trace $(@D)/chains.txt --status $(@D)/scan.status --log $(@D)/scan.log \
	  --result $(@D)/scan.txt
	touch $@

# Scan shift, top through the slice netlists
$(TOP_RUN)/scan.pass: $(TOP_RUN)/acl_top.v $(TOP_RUN)/acl_slice.v $(SCAN_FILES)
	rm -f $@
	python3 tests/netsim/scan_chains.py --top acl_top --block $(@D)/acl_slice.v --config $(@D)/scan_config.svh \
	  --gates $(@D)/scan_gates.svh --report $(@D)/chains.txt $<
	$(call simulate,$(call netsim_include,$(@D)) tests/netsim/scan_shift_tb.sv $< $(@D)/acl_slice.v \
	  $(GATE_FILES) $(call netsim_top,scan_shift_tb),$(@D)/scan)
	$(CHECK) scan --name acl_top --trace $(@D)/chains.txt --status $(@D)/scan.status --log $(@D)/scan.log \
	  --result $(@D)/scan.txt
	touch $@

# Four-state reset: level, run folder, design files, their dependencies, check options
define reset_run
$(2)/reset.pass: tests/netsim/$(1)_reset_tb.sv tests/netsim/check_result.py $(4)
	mkdir -p $$(@D)
	rm -f $$@
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	$$(call simulate,tests/netsim/$(1)_reset_tb.sv $(3) $$(call netsim_top,$(1)_reset_tb),$(2)/reset)
	$$(CHECK) reset --level $(1) --name $(notdir $(2)) $(5) --status $(2)/reset.status --log $(2)/reset.log \
	  --result $(2)/reset.txt
	touch $$@
endef
RTL_MODELS = $(SRAM_MODELS) $(call netsim_library,$(CELL_MODELS))
SLICE_RTL := tests/netsim/slice_rtl.f $(shell cat tests/netsim/slice_rtl.f)
TOP_RTL_LIST ?= tests/netsim/top_rtl.f
TOP_BENCH ?= tb/acl_top_tb.sv
TOP_RTL := $(TOP_RTL_LIST) $(shell cat $(TOP_RTL_LIST))
$(eval $(call reset_run,slice,$(OUT)/slice_rtl,$(call netsim_files,tests/netsim/slice_rtl.f) $(RTL_MODELS),$(SLICE_RTL)))
$(eval $(call reset_run,top,$(OUT)/top_rtl,$(call netsim_files,$(TOP_RTL_LIST)) $(RTL_MODELS),$(TOP_RTL)))

# The netlist runs also watch the enable of every clock gate cell from the
# bench's first checked cycle on. The top's gates all run on clk, so they
# follow that domain's flag.
GATE_MONITOR := tests/netsim/gate_enable_monitor.sv
gate_monitor = +define+GATE_ENABLE_CHECKING=$(1) $(GATE_MONITOR)
$(eval $(call reset_run,slice,$(SLICE_RUN),$(call gate_monitor,slice_reset_tb.checking) $(SLICE_RUN)/acl_slice.v \
  $(GATE_FILES),$(SLICE_RUN)/acl_slice.v $(GATE_MONITOR),--gate-enables))
$(eval $(call reset_run,top,$(TOP_RUN),$(call gate_monitor,top_reset_tb.clk_checking) $(TOP_RUN)/acl_top.v \
  $(TOP_RUN)/acl_slice.v $(GATE_FILES),$(TOP_RUN)/acl_top.v $(TOP_RUN)/acl_slice.v $(GATE_MONITOR),--gate-enables))

# Pin monitors in the benches: bank reads and prune timing of the slice, and
# the top's cycles around each slice. The monitors are bound into the SRAM
# models and the slice module, whose names the netlists keep.
PROBE_CHECK := python3 tests/netsim/bank_reads.py
PROBE_SLICE_TESTS := ready forked prune
PROBE_LIMITS ?=

probes: probe-slice-rtl probe-slice probe-top-rtl probe-top
probe-slice-rtl: $(foreach test,$(PROBE_SLICE_TESTS),$(OUT)/slice_rtl/probe_$(test).pass)
probe-slice: $(foreach test,$(PROBE_SLICE_TESTS),$(SLICE_RUN)/probe_$(test).pass)
probe-top-rtl: $(OUT)/top_rtl/probe_top.pass
probe-top: $(TOP_RUN)/probe_top.pass

# Slice bench with monitors: test, run folder, design files, their dependencies
define probe_slice
$(2)/probe_$(1).pass: tb/acl_slice_tb.sv tests/cases/$(1).txt tests/netsim/bank_probe.sv tests/netsim/bank_reads.py $(4)
	mkdir -p $$(@D)
	rm -f $$@
	$$(call simulate,$(3) tb/acl_slice_tb.sv tests/netsim/bank_probe.sv $$(call netsim_top,acl_slice_tb) \
	  +test=$(1) +case=tests/cases/$(1).txt,$(2)/probe_$(1))
	$$(PROBE_CHECK) $(1) --log $(2)/probe_$(1).log --status $(2)/probe_$(1).status --case tests/cases/$(1).txt \
	  --name $(notdir $(2)) $$(PROBE_LIMITS) > $(2)/probe_$(1).txt || { cat $(2)/probe_$(1).txt; exit 1; }
	cat $(2)/probe_$(1).txt
	touch $$@
endef
$(foreach test,$(PROBE_SLICE_TESTS),$(eval $(call probe_slice,$(test),$(OUT)/slice_rtl,\
  $(call netsim_files,tests/netsim/slice_rtl.f) $(RTL_MODELS),$(SLICE_RTL))))
$(foreach test,$(PROBE_SLICE_TESTS),$(eval $(call probe_slice,$(test),$(SLICE_RUN),\
  $(SLICE_RUN)/acl_slice.v $(GATE_FILES),$(SLICE_RUN)/acl_slice.v)))

# Top bench with monitors, on the keys alone of its ready test
define probe_top
$(1)/probe_top.pass: $(TOP_BENCH) tests/cases/ready.txt tests/netsim/bank_probe.sv tests/netsim/top_probe.sv \
  tests/netsim/bank_reads.py $(3)
	mkdir -p $$(@D)
	rm -f $$@
	$$(call simulate,$(2) $(TOP_BENCH) tests/netsim/bank_probe.sv tests/netsim/top_probe.sv \
	  $$(call netsim_top,acl_top_tb) +test=ready,$(1)/probe_top)
	$$(PROBE_CHECK) top --log $(1)/probe_top.log --status $(1)/probe_top.status --name $(notdir $(1)) \
	  $$(PROBE_LIMITS) > $(1)/probe_top.txt || { cat $(1)/probe_top.txt; exit 1; }
	cat $(1)/probe_top.txt
	touch $$@
endef
$(eval $(call probe_top,$(OUT)/top_rtl,$(call netsim_files,$(TOP_RTL_LIST)) $(RTL_MODELS),$(TOP_RTL)))
$(eval $(call probe_top,$(TOP_RUN),$(TOP_RUN)/acl_top.v $(TOP_RUN)/acl_slice.v $(GATE_FILES),\
  $(TOP_RUN)/acl_top.v $(TOP_RUN)/acl_slice.v))

# Bank clock gates on the RTL, with SRAM models whose read data are good only
# in the cycle after a read, so a word sampled late reads X and not a word
# that a stopped bank still holds: first a write in the first cycle after
# reset, idle banks, shift and the first reads after a long idle, then every
# run of the slice bench.
STALE_MODELS := tests/netsim/stale_read_rams.sv
STALE_RUNS := workload visit writes wide budget stress handover reset ready forked prune holders
stale_case = $(if $(filter stress ready forked prune,$(1)),+case=tests/cases/$(1).txt,$(if $(filter holders,$(1)),+case=tests/cases/slice_holders.txt))
BANK_GATE_RUN ?= $(OUT)/bank_gates
BANK_GATE_RTL ?= tests/netsim/slice_rtl.f
BANK_GATE_FILES = $(call netsim_files,$(BANK_GATE_RTL)) $(STALE_MODELS) $(call netsim_library,$(CELL_MODELS))

.PHONY: bank-gates bank-gate-faults
bank-gates: $(BANK_GATE_RUN)/gates.pass $(foreach run,$(STALE_RUNS),$(BANK_GATE_RUN)/stale_$(run).pass)

$(BANK_GATE_RUN)/gates.pass: tests/netsim/bank_gate_tb.sv $(STALE_MODELS) $(SLICE_RTL)
	mkdir -p $(@D)
	rm -f $@
	$(call simulate,$(BANK_GATE_FILES) +define+STALE_READ_CLOCK=bank_gate_tb.clk tests/netsim/bank_gate_tb.sv \
	  $(call netsim_top,bank_gate_tb),$(@D)/gates)
	grep '^bank gates:\|^BANK GATES\|Error\|ERROR' $(@D)/gates.log
	test "$$(cat $(@D)/gates.status)" = 0
	grep -q '^BANK GATES PASS' $(@D)/gates.log
	touch $@

$(BANK_GATE_RUN)/stale_%.pass: tb/acl_slice_tb.sv $(STALE_MODELS) tests/netsim/result_monitor.sv $(SLICE_RTL)
	mkdir -p $(@D)
	rm -f $@
	$(call simulate,$(BANK_GATE_FILES) tests/netsim/result_monitor.sv tb/acl_slice_tb.sv \
	  $(call netsim_top,acl_slice_tb) +test=$* $(call stale_case,$*),$(@D)/stale_$*)
	test "$$(cat $(@D)/stale_$*.status)" = 0 || { grep -m4 'ERROR\|BENCH' $(@D)/stale_$*.log; exit 1; }
	grep '^BENCH PASS' $(@D)/stale_$*.log
	grep '^RESULT MONITOR [1-9][0-9]* cycles checked, 0 with an unknown result' $(@D)/stale_$*.log
	touch $@

# The node banks' gates with the write left out of their enable: the first
# write after reset never lands, and the bench's write run gives unknown
# results, which only the monitor flags in four states.
bank-gate-faults:
	rm -rf $(OUT)/faults/bank_gates
	mkdir -p $(OUT)/faults/bank_gates
	sed 's/^\( *\.enable  *\)(enable),/\1(enable \&\& !write),/' rtl/common/acl_node_bank.sv \
	  > $(OUT)/faults/bank_gates/acl_node_bank.sv
	! cmp -s rtl/common/acl_node_bank.sv $(OUT)/faults/bank_gates/acl_node_bank.sv
	sed 's|^rtl/common/acl_node_bank.sv$$|$(OUT)/faults/bank_gates/acl_node_bank.sv|' tests/netsim/slice_rtl.f \
	  > $(OUT)/faults/bank_gates/slice_rtl.f
	! $(MAKE) -f flow/netsim.mk BANK_GATE_RUN=$(OUT)/faults/bank_gates/run \
	  BANK_GATE_RTL=$(OUT)/faults/bank_gates/slice_rtl.f $(OUT)/faults/bank_gates/run/gates.pass \
	  > $(OUT)/faults/bank_gates/gates.make.log 2>&1
	grep -q 'first write after reset' $(OUT)/faults/bank_gates/run/gates.log
	! $(MAKE) -f flow/netsim.mk BANK_GATE_RUN=$(OUT)/faults/bank_gates/run \
	  BANK_GATE_RTL=$(OUT)/faults/bank_gates/slice_rtl.f $(OUT)/faults/bank_gates/run/stale_writes.pass \
	  > $(OUT)/faults/bank_gates/writes.make.log 2>&1
	grep -q '^ERROR: .*unknown result' $(OUT)/faults/bank_gates/run/stale_writes.log
	echo "bank gate checks failed on gates without the write, as they must"

# Bad inputs. Each check must fail on a netlist with a known fault, and for
# that fault, so a run that cannot start does not count.
faults: $(OUT)/faults/scan.seen $(OUT)/faults/reset.seen
probe-faults: $(OUT)/faults/probes.seen

$(OUT)/faults/scan.seen: tests/cases/netsim_gate_stuck.sed $(SLICE_SOURCE) $(SCAN_FILES)
	mkdir -p $(@D)
	rm -rf $@ $(@D)/scan
	! $(MAKE) -f flow/netsim.mk scan-slice SLICE_RUN=$(@D)/scan NETLIST_EDIT=$< > $(@D)/scan.log 2>&1
	grep -q '^problem: fault: acl_slice: clock gate .*u_chunks.g_slot\[5\].u_gate.u_icg takes SE from' $(@D)/scan/scan.txt
	grep -q '^problem: chain [0-9] failed' $(@D)/scan/scan.txt
	grep -q '^problem: clock gates failed' $(@D)/scan/scan.txt
	grep '^problem:' $(@D)/scan/scan.txt | head -8 > $@

$(OUT)/faults/reset.seen: tests/cases/netsim_valid_open.sed $(SLICE_SOURCE) tests/netsim/slice_reset_tb.sv \
  tests/netsim/check_result.py
	mkdir -p $(@D)
	rm -rf $@ $(@D)/reset
	! $(MAKE) -f flow/netsim.mk reset-slice SLICE_RUN=$(@D)/reset NETLIST_EDIT=$< > $(@D)/reset.log 2>&1
	grep -q '^problem: res_valid failed' $(@D)/reset/reset.txt
	grep '^problem:' $(@D)/reset/reset.txt | head -8 > $@

# One inserted clock gate with its enable on an undriven net, which the enable
# monitor must name from the first checked cycle on
GATE_ENABLE_FAULT := clockgate\$$_1
gate-enable-faults: $(OUT)/faults/gate_enables.seen

$(OUT)/faults/gate_enables.seen: $(SLICE_SOURCE) tests/netsim/slice_reset_tb.sv $(GATE_MONITOR) tests/netsim/check_result.py
	mkdir -p $(@D)
	rm -rf $@ $(@D)/gate_enables
	echo '/\\$(GATE_ENABLE_FAULT) /,/;$$/s/\.ENA([^)]*)/.ENA(gate_enable_open)/' > $(@D)/gate_enables.sed
	! $(MAKE) -f flow/netsim.mk reset-slice SLICE_RUN=$(@D)/gate_enables NETLIST_EDIT=$(@D)/gate_enables.sed \
	  > $(@D)/gate_enables.log 2>&1
	grep -q '\.ENA(gate_enable_open)' $(@D)/gate_enables/acl_slice.v
	grep -q '^problem: gate enables: [1-9][0-9]* unknown in [1-9][0-9]* gates' $(@D)/gate_enables/reset.txt
	grep -q '^problem: gate enables: .*$(GATE_ENABLE_FAULT)[ .].*ENA [xz]' $(@D)/gate_enables/reset.txt
	grep '^gate enables:\|^problem: gate enables:' $(@D)/gate_enables/reset.txt | head -10 > $@

# The monitor checks take the RTL runs' logs with wrong limits, and the benches
# run on the RTL with a lowered promise.
$(OUT)/faults/probes.seen: tests/cases/probe_faults.txt $(OUT)/slice_rtl/probe_ready.pass \
  $(OUT)/slice_rtl/probe_forked.pass $(OUT)/slice_rtl/probe_prune.pass $(OUT)/top_rtl/probe_top.pass
	mkdir -p $(@D)/probes
	rm -f $@
	grep -v '^#' $< | while IFS='|' read -r what arguments message; do \
	  set -- $$what; kind=$$1; level=$$2; test=$$3; \
	  arguments=$$(echo $$arguments); message=$$(echo $$message); \
	  log=$(@D)/probes/$$kind.$$level.$$test; \
	  if [ $$kind = check ]; then \
	    if $(PROBE_CHECK) $$test --log $(OUT)/$${level}_rtl/probe_$$test.log \
	      --status $(OUT)/$${level}_rtl/probe_$$test.status --case tests/cases/$$test.txt $$arguments > $$log.txt; then \
	      echo "$$what passed with $$arguments" >&2; exit 1; fi; \
	  else \
	    files="$(call netsim_files,tests/netsim/slice_rtl.f)"; bench=tb/acl_slice_tb.sv; \
	    [ $$level = top ] && files="$(call netsim_files,$(TOP_RTL_LIST))" && bench=$(TOP_BENCH); \
	    timeout $(TIME_LIMIT) $(NETSIM) $$files $(RTL_MODELS) $$bench \
	      $(call netsim_top,acl_$${level}_tb) +test=$$test $$arguments > $$log.txt 2>&1; \
	    if grep -q '^BENCH PASS' $$log.txt; then echo "$$what passed with $$arguments" >&2; exit 1; fi; \
	  fi; \
	  grep -qF -- "$$message" $$log.txt || { echo "$$what did not fail with: $$message" >&2; exit 1; }; \
	  echo "$$what $$arguments: failed as it must"; \
	done > $@.part
	mv $@.part $@
	cat $@

clean:
	rm -rf $(OUT)
