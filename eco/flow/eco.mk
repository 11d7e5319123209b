# Sources of the 1.3.1 ECO: the frozen tree with eco/function.patch applied to a copy

ECO_SOURCE := build/eco/source
ECO_PATCH := eco/function.patch

# A patch that does not apply removes the copy, so that no later run takes
# the unpatched sources for the ECO's. No fuzz is allowed, so a change of the
# frozen tree under a hunk stops the build until the patch is made again.
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch --dry-run --batch --fuzz=0 -p1 -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) || { rm -rf $(ECO_SOURCE); exit 1; }
	patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH))
	sed 's|^|$(ECO_SOURCE)/|' tests/netsim/top_rtl.f > $(ECO_SOURCE)/top_rtl.f
