# Sheridan-ACL build

.PHONY: slice top
slice: slice-all
top: top-all

# Slice partition: slice-synth, slice-floorplan, slice-pdn, slice-place,
# slice-check, slice-picture, slice-clean
slice-%:
	$(MAKE) -f flow/flow.mk LEVEL=acl_slice $*

# Strip top level
top-%:
	$(MAKE) -f flow/flow.mk LEVEL=acl_top $*

# Netlist simulation: netsim-all, netsim-scan-slice, netsim-scan-top,
# netsim-reset-slice(-rtl), netsim-reset-top(-rtl), netsim-faults
netsim-%:
	$(MAKE) -f flow/netsim.mk $*
