# Whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command on each, then the project's own checks across the levels

SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-slice signoff-top signoff-checks

signoff: signoff-slice signoff-top signoff-checks

# The top's levels check reads the slice's run from its default folder.
signoff-slice: slice
	signoff run signoff/acl_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice top
	signoff run signoff/acl_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-checks: signoff-top
	$(MAKE) slice-chains-faults netsim-all netsim-probes netsim-probe-faults netsim-bank-gates netsim-bank-gate-faults netsim-gate-enable-faults check-flat check-bus-plan check-targets \
	  check-views check-pin-order pin-order-faults check-cell-counts check-spares budget-table gate-enables gate-placement check-faults
