# Whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command on each, then the project's own checks across the levels

SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-slice signoff-top signoff-eco signoff-checks check-eco-start eco-start-digest

# Release 1.3.1 is the metal-only ECO on the 1.3 base, so the top is signed
# off as the ECO. The base is built from the same tree and must equal the
# layout that release 1.3 signed off.
signoff: signoff-slice signoff-eco signoff-checks

# The top's levels check reads the slice's run from its default folder.
signoff-slice: slice
	signoff run signoff/acl_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice top
	signoff run signoff/acl_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

ECO_CHECKS := TOP_DIR=build/acl_top_eco TOP_SOURCE=build/acl_top_eco/6_final.v \
  TOP_RTL_LIST=build/eco/source/top_rtl.f TOP_BENCH=build/eco/source/tb/acl_top_tb.sv

signoff-eco: signoff-slice top
	$(MAKE) check-eco-start
	$(MAKE) eco-sources
	$(MAKE) eco-all
	signoff run signoff/acl_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The base layout's digest as release 1.3 signed it off
ECO_START_DIGEST := eco/base_layout.md5
check-eco-start:
	md5sum -c $(ECO_START_DIGEST)

eco-start-digest:
	md5sum build/acl_top/6_final.def build/acl_top/6_final.v > $(ECO_START_DIGEST)

signoff-checks: signoff-eco
	$(MAKE) $(ECO_CHECKS) netsim-all netsim-probes netsim-probe-faults netsim-bank-gates netsim-bank-gate-faults check-flat check-bus-plan check-targets \
	  check-views check-pin-order pin-order-faults check-cell-counts check-spares budget-table gate-enables check-faults
