# ---------------------------------------------------------------------------
# Makefile
# Monteria-MXU implementation flow, one include per level
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := tile

LEVELS := tile top

include flow/common.mk
include tools/tools.mk tools/equivalence.mk
include $(LEVELS:%=flow/%.mk) eco/eco.mk
include flow/ci.mk flow/checks.mk

# A fresh checkout has no build folder
$(shell mkdir -p $(BUILD))

# Hand-off views of the tile and the changed engine: GDS, LEF, Liberty,
# netlist, SPEF and SDC
.PHONY: views
views: tile-gds tile-views eco-views

.PHONY: $(LEVELS:%=clean-%)
$(LEVELS:%=clean-%): clean-%:
	rm -rf $(BUILD)/mxu_$*
