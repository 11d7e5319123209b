# Sheridan-ACL build

.PHONY: slice top
slice: slice-all
top: top-all

# Slice partition: slice-synth, slice-floorplan, slice-pdn, slice-place,
# slice-check, slice-picture, slice-clean
slice-%:
	$(MAKE) -f flow/flow.mk LEVEL=acl_slice $*

# Strip top level, on the slice's views: top-all, top-synth, top-floorplan,
# top-pdn, top-place, top-picture
top-%:
	$(MAKE) -f flow/top.mk $*

# Netlist simulation: netsim-all, netsim-scan-slice, netsim-scan-top,
# netsim-reset-slice(-rtl), netsim-reset-top(-rtl), netsim-faults
netsim-%:
	$(MAKE) -f flow/netsim.mk $*

# Continuous integration: make ci
include flow/ci.mk

# Checks across both levels: check-flat, check-bus-plan, check-targets, check-faults
include flow/checks.mk

# Whole sign-off of both levels and the checks across them: make signoff
include flow/signoff.mk
