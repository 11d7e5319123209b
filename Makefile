# Sheridan-ACL build

# Both levels and all their hand-off views. The top is built on the routed
# slice's views, so the slice comes first.
.PHONY: all slice top
all:
	$(MAKE) slice-all
	$(MAKE) top-all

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

# Checks across both levels: check-flat, check-bus-plan, check-targets, check-drc-rails, check-faults
include flow/checks.mk

# Whole sign-off of both levels and the checks across them: make signoff
include flow/signoff.mk

# Small copies of the layout pictures for runs/, drawn by the flows
RUN_PICTURES := runs/slice_place.png runs/slice_final.png runs/top_place.png runs/top_final.png
.PHONY: pictures
pictures: $(RUN_PICTURES)

runs/slice_place.png: build/acl_slice/4_place.png
	convert $< -resize 800x -strip -colors 64 PNG8:$@

runs/slice_final.png: build/acl_slice/6_final.png
	convert $< -resize 800x -strip -colors 64 PNG8:$@

runs/top_place.png: build/acl_top/4_place.png
	convert $< -resize 1200x -strip -colors 64 PNG8:$@

runs/top_final.png: build/acl_top/6_final.png
	convert $< -resize 1200x -strip -colors 64 PNG8:$@

# Pin order of the slice's spine edge and of the strip's edges for chip
# integration, from the routed views and the top's placement of the slices
.PHONY: pin-order
pin-order:
	python3 flow/scripts/pin_order.py --slice-lef build/acl_slice/acl_slice.lef \
	  --top-lef build/acl_top/acl_top.lef --top-def build/acl_top/6_final.def \
	  --slice-csv doc/pin_order_slice.csv --top-csv doc/pin_order_top.csv \
	  --slice-png doc/spine_edge.png --top-png doc/strip_edges.png
