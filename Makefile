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
# netsim-reset-slice(-rtl), netsim-reset-top(-rtl), netsim-faults,
# netsim-probes (bank reads, prune timing, the top's cycles), netsim-probe-faults,
# netsim-bank-gates (the bank clock gates and stale reads on the RTL), netsim-bank-gate-faults,
# netsim-gate-enable-faults
netsim-%:
	$(MAKE) -f flow/netsim.mk $*

# Continuous integration: make ci
include flow/ci.mk

# Checks across both levels: check-flat, check-bus-plan, check-targets, check-views, check-cell-counts,
# gate-enables, gate-placement, check-faults, and power-report after a sign-off run
include flow/checks.mk

# Whole sign-off of both levels and the checks across them: make signoff
include flow/signoff.mk

# Small copies of the layout pictures for runs/, drawn by the flows
RUN_PICTURES := runs/slice_place.png runs/slice_final.png runs/top_place.png runs/top_final.png runs/top_west.png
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

runs/top_west.png: build/acl_top/6_final_west.png
	convert $< -resize 1200x -strip -colors 64 PNG8:$@

# Pin order of the slice's spine edge and of the strip's edges for chip
# integration, from the routed views and the top's placement of the slices
pin_order_into = python3 flow/scripts/pin_order.py --slice-lef build/acl_slice/acl_slice.lef \
  --top-lef build/acl_top/acl_top.lef --top-def build/acl_top/6_final.def \
  --slice-csv $(1)/pin_order_slice.csv --top-csv $(1)/pin_order_top.csv \
  --slice-png $(1)/spine_edge.png --top-png $(1)/strip_edges.png

.PHONY: pin-order
pin-order:
	$(call pin_order_into,doc)

# The committed pin-order files must match the views in build/. The faults
# case moves one pin of the committed file, which the check must find.
PIN_CHECK := build/pin_order

.PHONY: check-pin-order pin-order-faults
check-pin-order:
	rm -rf $(PIN_CHECK)
	mkdir -p $(PIN_CHECK)
	$(call pin_order_into,$(PIN_CHECK))
	diff $(or $(PIN_FILES),doc)/pin_order_slice.csv $(PIN_CHECK)/pin_order_slice.csv
	diff $(or $(PIN_FILES),doc)/pin_order_top.csv $(PIN_CHECK)/pin_order_top.csv

pin-order-faults:
	rm -rf $(PIN_CHECK)_faults
	mkdir -p $(PIN_CHECK)_faults
	sed -f tests/cases/pin_order_faults.sed doc/pin_order_slice.csv > $(PIN_CHECK)_faults/pin_order_slice.csv
	cp doc/pin_order_top.csv $(PIN_CHECK)_faults/
	if $(MAKE) --no-print-directory check-pin-order PIN_FILES=$(PIN_CHECK)_faults > $(PIN_CHECK)_faults/make.log 2>&1; then \
	  echo "check-pin-order passed a moved pin"; exit 1; \
	fi
	grep '^< clk,' $(PIN_CHECK)_faults/make.log
