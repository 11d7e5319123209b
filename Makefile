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
