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

# The 1.1 GHz grade: a target of the tile's or the engine's flow with the
# prefix grade- (grade-tile-place, grade-top) is made in the grade's folders
# with its settings
grade-%: FORCE
	@$(MAKE) --no-print-directory GRADE=1100 $*

# The spare-cell levels of release 1.2 at 1.0 GHz: a target with the prefix
# spare- (spare-tile, spare-top, spare-checks) is made in their folders
spare-%: FORCE
	@$(MAKE) --no-print-directory GRADE=spare $*

# Hand-off views of a tile and its engine: GDS, LEF, Liberty, netlist, SPEF
# and SDC. The spare-cell levels add the map of their spares, which their
# check writes. make eco-views builds those of the irq ECO's engine.
.PHONY: views
views: tile-gds tile-views top-gds top-views \
       $(if $(TILE_SPARE_CELLS),check-spare-cells)

.PHONY: $(LEVELS:%=clean-%)
$(LEVELS:%=clean-%): clean-%:
	rm -rf $(BUILD)/mxu_$*
